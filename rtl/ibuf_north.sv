// North edge registers: read-link and head-request outputs, credit and grant inputs.
module ibuf_north
  import ibuf_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_enable,

  // READ CHAINS AND FRAMING
  input  logic [PORTS-1:0]                 chain_valid,
  input  logic [PORTS-1:0][DATA_W-1:0]     chain_data,
  input  logic [PORTS-1:0][CHECK_W-1:0]    chain_check,
  input  logic [PORTS-1:0]                 frame_valid,
  input  logic [PORTS-1:0]                 frame_sop,
  input  logic [PORTS-1:0]                 frame_eop,
  input  logic [PORTS-1:0][4:0]            frame_end,

  // HEAD REQUESTS FROM THE PARTITIONS
  input  logic [PORTS-1:0]                 hreq_valid,
  input  logic [PORTS-1:0][3:0]            hreq_vl,
  input  logic [PORTS-1:0][OPORT_W-1:0]    hreq_oport,
  input  logic [PORTS-1:0][6:0]            hreq_blocks,

  // PINS
  output logic [PORTS-1:0]                 xbar_valid,
  output logic [PORTS-1:0]                 xbar_sop,
  output logic [PORTS-1:0]                 xbar_eop,
  output logic [PORTS-1:0][4:0]            xbar_end,
  output logic [PORTS-1:0][DATA_W+CHECK_W-1:0] xbar_data,
  output logic [PORTS-1:0]                 xbar_req_valid,
  output logic [PORTS-1:0][3:0]            xbar_req_vl,
  output logic [PORTS-1:0][OPORT_W-1:0]    xbar_req_oport,
  output logic [PORTS-1:0][6:0]            xbar_req_blocks,
  input  logic [PORTS-1:0]                 xbar_credit,
  input  logic [PORTS-1:0]                 xbar_grant_valid,
  input  logic [PORTS-1:0][3:0]            xbar_grant_vl,

  // INPUT REGISTERS
  output logic [PORTS-1:0]                 credit,
  output logic [PORTS-1:0]                 grant_valid,
  output logic [PORTS-1:0][3:0]            grant_vl
);

  // RESET REGISTER
  // The synchronized reset is registered again inside each top unit, so the long net
  // from the synchronizer has one load here and a whole cycle. Every top unit leaves
  // reset one cycle after the synchronizer.
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // READ LINK AND HEAD REQUESTS
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      xbar_valid <= '0;
      xbar_sop <= '0;
      xbar_eop <= '0;
      xbar_end <= '0;
      xbar_req_valid <= '0;
      xbar_req_vl <= '0;
      xbar_req_oport <= '0;
      xbar_req_blocks <= '0;
    end else begin
      xbar_valid <= frame_valid;
      xbar_sop <= frame_sop;
      xbar_eop <= frame_eop;
      xbar_end <= frame_end;
      xbar_req_valid <= hreq_valid;
      xbar_req_vl <= hreq_vl;
      xbar_req_oport <= hreq_oport;
      xbar_req_blocks <= hreq_blocks;
    end
  end

  for (genvar q = 0; q < PORTS; q++) begin : g_port
    logic                      gclk;
    logic [DATA_W+CHECK_W-1:0] data_q;

    ibuf_clock_gate u_gate (
      .clk        (clk),
      .enable     (chain_valid[q]),
      .test_enable(test_enable),
      .gclk       (gclk)
    );

    always_ff @(posedge gclk) begin
      data_q <= {chain_check[q], chain_data[q]};
    end

    assign xbar_data[q] = data_q;

    // The framing comes from the buffer manager and the data from the read chain, and both must
    // describe the same beat.
    a_frame_matches_data: assert property (@(posedge clk) disable iff (!rst_n_q) frame_valid[q] == chain_valid[q]);
  end

  // CREDIT RETURNS AND GRANTS
  // Held at zero in core reset, so that nothing from the crossbar is taken then.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      credit <= '0;
      grant_valid <= '0;
    end else begin
      credit <= xbar_credit;
      grant_valid <= xbar_grant_valid;
    end
    grant_vl <= xbar_grant_vl;
  end

endmodule
