// One data bank: the select from its region's write stations and its read command station into the SRAMs.
module ibuf_bank
  import ibuf_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // WRITE STATIONS OF THIS REGION
  input  logic [PORTS-1:0]                wr_valid,
  input  logic [PORTS-1:0]                wr_hit,       // the beat is for this bank
  input  logic [PORTS-1:0]                wr_beat,
  input  logic [PORTS-1:0][BLK_W-1:0]     wr_block,
  input  logic [PORTS-1:0][DATA_W-1:0]    wr_data,
  input  logic [PORTS-1:0][CHECK_W-1:0]   wr_check,

  // READ COMMAND, AFTER THE TRANSIT REGISTER
  input  logic                            cmd_valid,
  input  logic [7:0]                      cmd_addr,     // {index, beat}
  input  logic [1:0]                      cmd_port,

  // READ OUTPUT, IN THE CYCLE AFTER THE SRAM EDGE
  output logic [PORTS-1:0]                rd_port,      // one-hot destination, zero when idle
  output logic [DATA_W-1:0]               rd_data,
  output logic [CHECK_W-1:0]              rd_check
);

  // RESET REGISTER
  // The synchronized reset is registered again inside each top unit, so the long net
  // from the synchronizer has one load here and a whole cycle. Every top unit leaves
  // reset one cycle after the synchronizer.
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // READ COMMAND STATION
  logic       read_valid;
  logic [7:0] read_addr;
  logic [1:0] read_port;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= cmd_valid;
    end
    read_addr <= cmd_addr;
    read_port <= cmd_port;
  end

  // WRITE SELECT
  logic [PORTS-1:0]   hit;
  logic               write;
  logic [7:0]         write_addr;
  logic [DATA_W-1:0]  write_data;
  logic [CHECK_W-1:0] write_check;
  logic [IDX_W-1:0]   index;
  logic [PORTS-1:0]   bank_match;

  always_comb begin
    write_addr = '0;
    write_data = '0;
    write_check = '0;
    for (int p = 0; p < PORTS; p++) begin
      index = wr_block[p][IDX_W-1:0];
      bank_match[p] = wr_block[p][BLK_W-1:IDX_W] == 4'(BANK);
      hit[p] = wr_hit[p];
      if (hit[p]) begin
        write_addr = write_addr | {index, wr_beat[p]};
        write_data = write_data | wr_data[p];
        write_check = write_check | wr_check[p];
      end
    end
  end

  assign write = |hit;

  // SRAMS
  logic       sram_enable;
  logic [7:0] sram_addr;

  assign sram_enable = write | read_valid;
  assign sram_addr = write ? write_addr : read_addr;

  ibuf_sram_data u_sram (
    .clk     (clk),
    .enable  (sram_enable),
    .write   (write),
    .addr    (sram_addr),
    .wr_data (write_data),
    .wr_check(write_check),
    .rd_data (rd_data),
    .rd_check(rd_check)
  );

  // READ DESTINATION
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      rd_port <= '0;
    end else begin
      for (int q = 0; q < PORTS; q++) begin
        rd_port[q] <= read_valid && !write && (32'(read_port) == q);
      end
    end
  end

  // SCHEDULE CHECKS
  a_hit: assert property (@(posedge clk) disable iff (!rst_n_q) wr_hit == (wr_valid & bank_match));
  a_one_writer: assert property (@(posedge clk) disable iff (!rst_n_q) (hit & (hit - 1)) == 0);
  a_no_read_under_write: assert property (@(posedge clk) disable iff (!rst_n_q) !(write && read_valid));

endmodule
