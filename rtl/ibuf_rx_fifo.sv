// Sixteen-entry asynchronous FIFO from the receive clock to the core clock.
module ibuf_rx_fifo #(
  parameter int WIDTH = 270
) (
  input  logic             test_enable,

  // WRITE SIDE
  input  logic             wr_clk,
  input  logic             wr_run,         // both resets released in the write domain
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,

  // READ SIDE
  input  logic             rd_clk,
  input  logic             rd_run,         // both resets released in the read domain
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 16;

  logic [WIDTH-1:0] entries [DEPTH];
  logic [4:0] wr_bin;
  logic [4:0] wr_gray;
  logic [4:0] wr_bin_next;
  logic [4:0] rd_gray_at_wr;
  logic       wr_full;
  logic       wr_take;
  logic [4:0] rd_bin;
  logic [4:0] rd_gray;
  logic [4:0] rd_bin_next;
  logic [4:0] wr_gray_at_rd;
  logic       rd_empty;

  // WRITE POINTER
  assign wr_full = wr_gray == {~rd_gray_at_wr[4:3], rd_gray_at_wr[2:0]};
  assign wr_take = wr_run & wr_valid & ~wr_full;
  assign wr_bin_next = wr_bin + 5'd1;

  always_ff @(posedge wr_clk) begin
    if (!wr_run) begin
      wr_bin <= 5'd0;
      wr_gray <= 5'd0;
    end else if (wr_take) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // ENTRY STORE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    ibuf_clock_gate u_gate (
      .clk        (wr_clk),
      .enable     (wr_take && wr_bin[3:0] == 4'(i)),
      .test_enable(test_enable),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= wr_data;
    end

    assign entries[i] = entry_q;
  end

  ibuf_sync2 #(
    .WIDTH(5)
  ) u_rd_gray_sync (
    .clk(wr_clk),
    .d  (rd_gray),
    .q  (rd_gray_at_wr)
  );

  // READ POINTER
  ibuf_sync2 #(
    .WIDTH(5)
  ) u_wr_gray_sync (
    .clk(rd_clk),
    .d  (wr_gray),
    .q  (wr_gray_at_rd)
  );

  assign rd_empty = rd_gray == wr_gray_at_rd;
  assign rd_bin_next = rd_bin + 5'd1;

  always_ff @(posedge rd_clk) begin
    if (!rd_run) begin
      rd_bin <= 5'd0;
      rd_gray <= 5'd0;
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= ~rd_empty;
      if (!rd_empty) begin
        rd_bin <= rd_bin_next;
        rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    rd_data <= entries[rd_bin[3:0]];
  end

  // The link layer leaves idle beats for clock compensation, so the FIFO
  // never fills in operation.
  assert property (@(posedge wr_clk) disable iff (!wr_run) !(wr_valid && wr_full));

endmodule
