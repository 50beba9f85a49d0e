// Register bus stations along the strip between the AHB slave at the west end and the partitions.
module ibuf_regbus
  import ibuf_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // AHB SLAVE, CORE SIDE
  input  logic [PORTS-1:0]               ahb_valid,      // one-hot port
  input  logic                           ahb_write,
  input  logic [9:0]                     ahb_addr,
  input  logic [31:0]                    ahb_wdata,
  input  logic [PORTS-1:0][11:0]         ahb_budget,
  output logic                           ahb_ack,
  output logic                           ahb_err,
  output logic [31:0]                    ahb_rdata,
  output logic [PORTS-1:0][11:0]         ahb_charge,

  // PARTITIONS
  output logic [PORTS-1:0]               reg_valid,
  output logic [PORTS-1:0]               reg_write,
  output logic [PORTS-1:0][9:0]          reg_addr,
  output logic [PORTS-1:0][31:0]         reg_wdata,
  output logic [PORTS-1:0][11:0]         reg_budget,
  input  logic [PORTS-1:0]               reg_ack,
  input  logic [PORTS-1:0]               reg_err,
  input  logic [PORTS-1:0][31:0]         reg_rdata,
  input  logic [PORTS-1:0][11:0]         quota_charge
);

  // RESET REGISTER
  // The synchronized reset is registered again inside each top unit, so the long net
  // from the synchronizer has one load here and a whole cycle. Every top unit leaves
  // reset one cycle after the synchronizer.
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // EASTWARD STATIONS
  // Station k sits above partition k and passes the request on to station k + 1.
  logic [PORTS-1:0][PORTS-1:0]        east_valid;
  logic [PORTS-1:0]                   east_write;
  logic [PORTS-1:0][9:0]              east_addr;
  logic [PORTS-1:0][31:0]             east_wdata;
  logic [PORTS-1:0][PORTS-1:0][11:0]  east_budget;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      east_valid <= '0;
    end else begin
      east_valid[0] <= ahb_valid;
      for (int k = 1; k < PORTS; k++) begin
        east_valid[k] <= east_valid[k-1];
      end
    end
    east_write[0] <= ahb_write;
    east_addr[0] <= ahb_addr;
    east_wdata[0] <= ahb_wdata;
    east_budget[0] <= ahb_budget;
    for (int k = 1; k < PORTS; k++) begin
      east_write[k] <= east_write[k-1];
      east_addr[k] <= east_addr[k-1];
      east_wdata[k] <= east_wdata[k-1];
      east_budget[k] <= east_budget[k-1];
    end
  end

  for (genvar k = 0; k < PORTS; k++) begin : g_east
    assign reg_valid[k] = east_valid[k][k];
    assign reg_write[k] = east_write[k];
    assign reg_addr[k] = east_addr[k];
    assign reg_wdata[k] = east_wdata[k];
    assign reg_budget[k] = east_budget[k][k];
  end

  // WESTWARD STATIONS
  // Only one access is open at a time, so the answers merge with an OR.
  logic [PORTS-1:0]                   west_ack;
  logic [PORTS-1:0]                   west_err;
  logic [PORTS-1:0][31:0]             west_rdata;
  logic [PORTS-1:0][PORTS-1:0][11:0]  west_charge;

  for (genvar k = 0; k < PORTS; k++) begin : g_west
    logic                    upstream_ack;
    logic                    upstream_err;
    logic [31:0]             upstream_rdata;
    logic [PORTS-1:0][11:0]  upstream_charge;
    logic                    ack_q;
    logic                    err_q;
    logic [31:0]             rdata_q;
    logic [PORTS-1:0][11:0]  charge_q;

    if (k < PORTS - 1) begin : g_upstream
      assign upstream_ack = west_ack[k+1];
      assign upstream_err = west_err[k+1];
      assign upstream_rdata = west_rdata[k+1];
      assign upstream_charge = west_charge[k+1];
    end else begin : g_end
      assign upstream_ack = 1'b0;
      assign upstream_err = 1'b0;
      assign upstream_rdata = '0;
      assign upstream_charge = '0;
    end

    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        ack_q <= 1'b0;
        err_q <= 1'b0;
      end else begin
        ack_q <= reg_ack[k] || upstream_ack;
        err_q <= (reg_ack[k] && reg_err[k]) || upstream_err;
      end
      rdata_q <= (reg_ack[k] ? reg_rdata[k] : '0) | upstream_rdata;
      charge_q <= upstream_charge;
      charge_q[k] <= quota_charge[k];
    end

    assign west_ack[k] = ack_q;
    assign west_err[k] = err_q;
    assign west_rdata[k] = rdata_q;
    assign west_charge[k] = charge_q;
  end

  assign ahb_ack = west_ack[0];
  assign ahb_err = west_err[0];
  assign ahb_rdata = west_rdata[0];
  assign ahb_charge = west_charge[0];

endmodule
