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

  // RESET REGISTERS
  // The synchronized reset is registered again beside each port's north registers, so
  // that the long net from the synchronizer has a whole cycle and each copy drives only
  // the registers of one port, which lie apart along the north edge. Every register
  // here leaves reset one cycle after the synchronizer.
  for (genvar q = 0; q < PORTS; q++) begin : g_port
    logic                      rst_n_q;
    logic                      gclk;
    logic [DATA_W+CHECK_W-1:0] data_q;

    always_ff @(posedge clk) begin
      rst_n_q <= rst_n;
    end

    // READ LINK AND HEAD REQUESTS
    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        xbar_valid[q] <= 1'b0;
        xbar_sop[q] <= 1'b0;
        xbar_eop[q] <= 1'b0;
        xbar_end[q] <= '0;
        xbar_req_valid[q] <= 1'b0;
        xbar_req_vl[q] <= '0;
        xbar_req_oport[q] <= '0;
        xbar_req_blocks[q] <= '0;
      end else begin
        xbar_valid[q] <= frame_valid[q];
        xbar_sop[q] <= frame_sop[q];
        xbar_eop[q] <= frame_eop[q];
        xbar_end[q] <= frame_end[q];
        xbar_req_valid[q] <= hreq_valid[q];
        xbar_req_vl[q] <= hreq_vl[q];
        xbar_req_oport[q] <= hreq_oport[q];
        xbar_req_blocks[q] <= hreq_blocks[q];
      end
    end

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

    // CREDIT RETURNS AND GRANTS
    // Held at zero in core reset, so that nothing from the crossbar is taken then.
    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        credit[q] <= 1'b0;
        grant_valid[q] <= 1'b0;
      end else begin
        credit[q] <= xbar_credit[q];
        grant_valid[q] <= xbar_grant_valid[q];
      end
      grant_vl[q] <= xbar_grant_vl[q];
    end
  end

endmodule
