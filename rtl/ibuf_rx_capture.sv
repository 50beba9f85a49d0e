// Receive pin registers and the receive-domain reset release.
module ibuf_rx_capture
  import ibuf_pkg::*;
#(
  parameter int WORD_W = DATA_W + 14
) (
  input  logic               clk,            // rx_clk
  input  logic               rx_rst_n,       // raw
  input  logic               core_rst_n,     // raw
  input  logic               link_valid,
  input  logic               link_sop,
  input  logic               link_eop,
  input  logic [4:0]         link_end,
  input  logic               link_flow,
  input  logic [OPORT_W-1:0] link_oport,
  input  logic [DATA_W-1:0]  link_data,
  output logic               run,            // both resets released here
  output logic               beat_valid,
  output logic [WORD_W-1:0]  beat_word       // {sop, eop, end, flow, oport, data}
);

  // RESETS IN THE RECEIVE DOMAIN
  logic rx_rst_local_n;
  logic core_rst_local_n;

  ibuf_reset_sync u_rx_reset_sync (
    .clk   (clk),
    .arst_n(rx_rst_n),
    .rst_n (rx_rst_local_n)
  );

  ibuf_reset_sync u_core_reset_sync (
    .clk   (clk),
    .arst_n(core_rst_n),
    .rst_n (core_rst_local_n)
  );

  assign run = rx_rst_local_n & core_rst_local_n;

  // ACCEPT WINDOW
  // Beats are taken from the fourth edge after run rises. By then the core
  // side has released its read pointer, so the first write is seen there.
  logic [1:0] settle;

  always_ff @(posedge clk) begin
    if (!run) begin
      settle <= 2'd0;
      beat_valid <= 1'b0;
    end else begin
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end
      beat_valid <= link_valid & (settle == 2'd3);
    end
  end

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    beat_word <= {link_sop, link_eop, link_end, link_flow, link_oport, link_data};
  end

endmodule
