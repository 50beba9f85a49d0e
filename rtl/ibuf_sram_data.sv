// One data bank: two 256 x 128 macros for the beat and one 256 x 32 macro for its check bits.
module ibuf_sram_data
  import ibuf_pkg::*;
(
  input  logic               clk,
  input  logic               enable,
  input  logic               write,
  input  logic [7:0]         addr,       // {index, beat}
  input  logic [DATA_W-1:0]  wr_data,
  input  logic [CHECK_W-1:0] wr_check,
  output logic [DATA_W-1:0]  rd_data,
  output logic [CHECK_W-1:0] rd_check
);

  fakeram_256x128 u_low (
    .rd_out (rd_data[127:0]),
    .addr_in(addr),
    .we_in  (write),
    .wd_in  (wr_data[127:0]),
    .clk    (clk),
    .ce_in  (enable)
  );

  fakeram_256x128 u_high (
    .rd_out (rd_data[255:128]),
    .addr_in(addr),
    .we_in  (write),
    .wd_in  (wr_data[255:128]),
    .clk    (clk),
    .ce_in  (enable)
  );

  fakeram7_256x32 u_check (
    .rd_out (rd_check),
    .addr_in(addr),
    .we_in  (write),
    .wd_in  (wr_check),
    .clk    (clk),
    .ce_in  (enable)
  );

endmodule
