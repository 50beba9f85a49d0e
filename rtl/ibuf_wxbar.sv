// Write crossbar: each port's beats travel east and west along the write channel, one station a region.
module ibuf_wxbar
  import ibuf_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         test_enable,

  // PARTITION OUTPUT REGISTERS
  input  logic [PORTS-1:0]                             wr_valid,
  input  logic [PORTS-1:0]                             wr_beat,
  input  logic [PORTS-1:0][BLK_W-1:0]                  wr_block,
  input  logic [PORTS-1:0][DATA_W-1:0]                 wr_data,
  input  logic [PORTS-1:0][CHECK_W-1:0]                wr_check,

  // STATIONS, INDEXED [REGION][PORT]
  output logic [REGIONS-1:0][PORTS-1:0]                station_valid,
  output logic [REGIONS-1:0][PORTS-1:0]                station_beat,
  output logic [REGIONS-1:0][PORTS-1:0][BLK_W-1:0]     station_block,
  output logic [REGIONS-1:0][PORTS-1:0][DATA_W-1:0]    station_data,
  output logic [REGIONS-1:0][PORTS-1:0][CHECK_W-1:0]   station_check,
  output logic [REGIONS-1:0][BANKS/REGIONS-1:0][PORTS-1:0] station_hit   // [REGION][BANK][PORT]
);

  for (genvar r = 0; r < REGIONS; r++) begin : g_region
    for (genvar p = 0; p < PORTS; p++) begin : g_port
      logic               in_valid;
      logic               in_beat;
      logic [BLK_W-1:0]   in_block;
      logic [DATA_W-1:0]  in_data;
      logic [CHECK_W-1:0] in_check;
      logic               gclk;
      logic               rst_n_q;

      // RESET REGISTER
      // The synchronized reset is registered again at each station, so that the long net
      // from the synchronizer has a whole cycle and each station's reset drives only its
      // own valid and bank selects. Every station leaves reset one cycle after the
      // synchronizer.
      always_ff @(posedge clk) begin
        rst_n_q <= rst_n;
      end

      // SOURCE OF THIS STATION
      // The own region takes every beat. A station further out takes a beat only if its bank lies at
      // or beyond it, so a bus is quiet past the last region it serves.
      if (r == p) begin : g_own
        assign in_valid = wr_valid[p];
        assign in_beat = wr_beat[p];
        assign in_block = wr_block[p];
        assign in_data = wr_data[p];
        assign in_check = wr_check[p];
      end else if (r > p) begin : g_east
        assign in_valid = station_valid[r-1][p] && (32'(station_block[r-1][p][BLK_W-1 -: 2]) >= r);
        assign in_beat = station_beat[r-1][p];
        assign in_block = station_block[r-1][p];
        assign in_data = station_data[r-1][p];
        assign in_check = station_check[r-1][p];
      end else begin : g_west
        assign in_valid = station_valid[r+1][p] && (32'(station_block[r+1][p][BLK_W-1 -: 2]) <= r);
        assign in_beat = station_beat[r+1][p];
        assign in_block = station_block[r+1][p];
        assign in_data = station_data[r+1][p];
        assign in_check = station_check[r+1][p];
      end

      // STATION REGISTERS
      logic               valid_q;
      logic               beat_q;
      logic [BLK_W-1:0]   block_q;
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
        beat_q <= in_beat;
        block_q <= in_block;
        data_q <= in_data;
        check_q <= in_check;
      end

      // BANK SELECTS
      // The bank of the beat is decoded before the station register, so each bank's
      // write select leaves a flop.
      logic [BANKS/REGIONS-1:0] hit_q;

      always_ff @(posedge clk) begin
        for (int i = 0; i < BANKS / REGIONS; i++) begin
          if (!rst_n_q) begin
            hit_q[i] <= 1'b0;
          end else begin
            hit_q[i] <= in_valid && in_block[BLK_W-1:IDX_W] == 4'(BANKS / REGIONS * r + i);
          end
        end
      end

      for (genvar i = 0; i < BANKS / REGIONS; i++) begin : g_hit
        assign station_hit[r][i][p] = hit_q[i];
      end

      assign station_valid[r][p] = valid_q;
      assign station_beat[r][p] = beat_q;
      assign station_block[r][p] = block_q;
      assign station_data[r][p] = data_q;
      assign station_check[r][p] = check_q;
    end
  end

endmodule
