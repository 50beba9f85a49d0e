// Read crossbar: one chain a port, one station a region, carrying bank outputs towards the port's region.
module ibuf_rxbar
  import ibuf_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       test_enable,

  // BANK OUTPUTS
  input  logic [BANKS-1:0][PORTS-1:0]                bank_port,     // one-hot destination
  input  logic [BANKS-1:0][DATA_W-1:0]               bank_data,
  input  logic [BANKS-1:0][CHECK_W-1:0]              bank_check,

  // LAST STATION OF EACH CHAIN, IN THE PORT'S OWN REGION
  output logic [PORTS-1:0]                           chain_valid,
  output logic [PORTS-1:0][DATA_W-1:0]               chain_data,
  output logic [PORTS-1:0][CHECK_W-1:0]              chain_check
);

  // RESET REGISTER
  // The synchronized reset is registered again inside each top unit, so the long net
  // from the synchronizer has one load here and a whole cycle. Every top unit leaves
  // reset one cycle after the synchronizer.
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  localparam int BANKS_PER_REGION = BANKS / REGIONS;

  // STATIONS, INDEXED [PORT][REGION]
  logic [PORTS-1:0][REGIONS-1:0]                station_valid;
  logic [PORTS-1:0][REGIONS-1:0][DATA_W-1:0]    station_data;
  logic [PORTS-1:0][REGIONS-1:0][CHECK_W-1:0]   station_check;

  for (genvar q = 0; q < PORTS; q++) begin : g_port
    for (genvar r = 0; r < REGIONS; r++) begin : g_region
      // UPSTREAM STATIONS
      // East of the port's region the chain flows west, west of it the chain flows east, and the
      // station in the port's region takes both.
      logic               from_east_valid;
      logic [DATA_W-1:0]  from_east_data;
      logic [CHECK_W-1:0] from_east_check;
      logic               from_west_valid;
      logic [DATA_W-1:0]  from_west_data;
      logic [CHECK_W-1:0] from_west_check;

      if (r >= q && r < REGIONS - 1) begin : g_east
        assign from_east_valid = station_valid[q][r+1];
        assign from_east_data = station_data[q][r+1];
        assign from_east_check = station_check[q][r+1];
      end else begin : g_no_east
        assign from_east_valid = 1'b0;
        assign from_east_data = '0;
        assign from_east_check = '0;
      end

      if (r <= q && r > 0) begin : g_west
        assign from_west_valid = station_valid[q][r-1];
        assign from_west_data = station_data[q][r-1];
        assign from_west_check = station_check[q][r-1];
      end else begin : g_no_west
        assign from_west_valid = 1'b0;
        assign from_west_data = '0;
        assign from_west_check = '0;
      end

      // GATHER
      logic [BANKS_PER_REGION+1:0]                      source;
      logic [BANKS_PER_REGION-1:0][DATA_W-1:0]          local_data;
      logic [BANKS_PER_REGION-1:0][CHECK_W-1:0]         local_check;
      logic                                             in_valid;
      logic [DATA_W-1:0]                                in_data;
      logic [CHECK_W-1:0]                               in_check;
      logic                                             gclk;

      for (genvar i = 0; i < BANKS_PER_REGION; i++) begin : g_bank
        assign source[i] = bank_port[BANKS_PER_REGION*r+i][q];
        assign local_data[i] = source[i] ? bank_data[BANKS_PER_REGION*r+i] : '0;
        assign local_check[i] = source[i] ? bank_check[BANKS_PER_REGION*r+i] : '0;
      end

      assign source[BANKS_PER_REGION] = from_east_valid;
      assign source[BANKS_PER_REGION+1] = from_west_valid;

      always_comb begin
        in_data = from_east_valid ? from_east_data : '0;
        in_check = from_east_valid ? from_east_check : '0;
        if (from_west_valid) begin
          in_data = in_data | from_west_data;
          in_check = in_check | from_west_check;
        end
        for (int i = 0; i < BANKS_PER_REGION; i++) begin
          in_data = in_data | local_data[i];
          in_check = in_check | local_check[i];
        end
      end

      assign in_valid = |source;

      // STATION REGISTERS
      logic               valid_q;
      logic [DATA_W-1:0]  data_q;
      logic [CHECK_W-1:0] check_q;

      always_ff @(posedge clk) begin
        if (!rst_n_q) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= in_valid;
        end
      end

      ibuf_clock_gate u_gate (
        .clk        (clk),
        .enable     (in_valid),
        .test_enable(test_enable),
        .gclk       (gclk)
      );

      always_ff @(posedge gclk) begin
        data_q <= in_data;
        check_q <= in_check;
      end

      assign station_valid[q][r] = valid_q;
      assign station_data[q][r] = data_q;
      assign station_check[q][r] = check_q;

      // Two beats meeting here would have to leave on the same edge, which the scheduler never allows.
      a_one_source: assert property (@(posedge clk) disable iff (!rst_n_q) (source & (source - 1)) == 0);
    end

    assign chain_valid[q] = station_valid[q][q];
    assign chain_data[q] = station_data[q][q];
    assign chain_check[q] = station_check[q][q];
  end

endmodule
