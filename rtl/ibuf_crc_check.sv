// ICRC and VCRC residue check over 256-bit beats.
module ibuf_crc_check
  import ibuf_pkg::*;
  import ibuf_crc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic              in_first,
  input  logic              in_second,
  input  logic              in_eop,
  input  logic [4:0]        in_end,
  input  logic [1:0]        in_lnh,
  input  logic [31:0]       in_keep_vcrc,
  input  logic [31:0]       in_keep_icrc,
  input  logic [DATA_W-1:0] in_data,
  output logic              done,           // three cycles after the end beat
  output logic              vcrc_ok,
  output logic              icrc_ok
);

  localparam logic [32*256-1:0] ICRC_ROWS = crc_beat_rows(ICRC_POLY);
  localparam logic [32*256-1:0] VCRC_ROWS = crc_beat_rows(VCRC_POLY);
  localparam logic [32*32-1:0] ICRC_END = crc_end_table(ICRC_POLY, ICRC_RESIDUE, 2);
  localparam logic [32*32-1:0] VCRC_END = crc_end_table(VCRC_POLY, VCRC_RESIDUE, 0);
  localparam logic [31:0] ICRC_START = crc_zeros(ICRC_INIT, ICRC_POLY, 32);
  localparam logic [31:0] VCRC_START = crc_zeros(VCRC_INIT, VCRC_POLY, 32);

  // ICRC VARIANT FIELDS
  localparam logic [DATA_W-1:0] VARIANT_LRH = DATA_W'(8'hF0);
  localparam logic [DATA_W-1:0] VARIANT_BTH_LOCAL = DATA_W'(8'hFF) << 96;
  localparam logic [DATA_W-1:0] VARIANT_GRH = (DATA_W'(8'h0F) << 64) | (DATA_W'(24'hFF_FFFF) << 72) | (DATA_W'(8'hFF) << 120);
  localparam logic [DATA_W-1:0] VARIANT_BTH_GLOBAL = DATA_W'(8'hFF) << 160;

  logic [DATA_W-1:0] variant;
  logic [DATA_W-1:0] keep_vcrc_bits;
  logic [DATA_W-1:0] keep_icrc_bits;
  logic [DATA_W-1:0] icrc_data;
  logic [DATA_W-1:0] vcrc_data;

  always_comb begin
    variant = '0;
    if (in_first) begin
      variant = variant | VARIANT_LRH;
      if (in_lnh == 2'd2) begin
        variant = variant | VARIANT_BTH_LOCAL;
      end
      if (in_lnh == 2'd3) begin
        variant = variant | VARIANT_GRH;
      end
    end
    if (in_second && in_lnh == 2'd3) begin
      variant = variant | VARIANT_BTH_GLOBAL;
    end
    for (int j = 0; j < 32; j++) begin
      keep_vcrc_bits[8*j +: 8] = {8{in_keep_vcrc[j]}};
      keep_icrc_bits[8*j +: 8] = {8{in_keep_icrc[j]}};
    end
  end

  assign icrc_data = (in_data | variant) & keep_icrc_bits;
  assign vcrc_data = in_data & keep_vcrc_bits;

  // LANE TERMS
  logic [31:0]      icrc_part [4];
  logic [15:0]      vcrc_part [4];
  logic             part_valid;
  logic             part_first;
  logic             part_eop;
  logic [4:0]       part_end;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int o = 0; o < 32; o++) begin
        icrc_part[lane][o] <= ^(icrc_data[64*lane +: 64] & ICRC_ROWS[256*o+64*lane +: 64]);
      end
      for (int o = 0; o < 16; o++) begin
        vcrc_part[lane][o] <= ^(vcrc_data[64*lane +: 64] & VCRC_ROWS[256*o+64*lane +: 64]);
      end
    end
    part_first <= in_first;
    part_eop <= in_eop;
    part_end <= in_end;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= in_valid;
    end
  end

  // REGISTER LOOP
  // The end beat runs as a full beat with its trailing bytes zeroed, which
  // leaves the register multiplied by A once per zero byte. The verdict
  // compares against the residue advanced by the same zero bytes, taken from
  // a table on the end offset, so no byte shifter is needed.
  logic [31:0] icrc_state;
  logic [15:0] vcrc_state;
  logic [31:0] icrc_shifted;
  logic [15:0] vcrc_shifted;
  logic        state_done;
  logic [31:0] icrc_expect;
  logic [15:0] vcrc_expect;

  always_comb begin
    for (int o = 0; o < 32; o++) begin
      icrc_shifted[o] = part_first ? ICRC_START[o] : ^(icrc_state & ICRC_ROWS[256*o +: 32]);
    end
    for (int o = 0; o < 16; o++) begin
      vcrc_shifted[o] = part_first ? VCRC_START[o] : ^(vcrc_state & VCRC_ROWS[256*o +: 16]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      icrc_state <= '0;
      vcrc_state <= '0;
      state_done <= 1'b0;
    end else begin
      if (part_valid) begin
        icrc_state <= icrc_shifted ^ icrc_part[0] ^ icrc_part[1] ^ icrc_part[2] ^ icrc_part[3];
        vcrc_state <= vcrc_shifted ^ vcrc_part[0] ^ vcrc_part[1] ^ vcrc_part[2] ^ vcrc_part[3];
      end
      state_done <= part_valid & part_eop;
    end
  end

  always_ff @(posedge clk) begin
    icrc_expect <= ICRC_END[32*part_end +: 32];
    vcrc_expect <= VCRC_END[32*part_end +: 16];
  end

  // VERDICT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      vcrc_ok <= 1'b0;
      icrc_ok <= 1'b0;
    end else begin
      done <= state_done;
      vcrc_ok <= vcrc_state == vcrc_expect;
      icrc_ok <= icrc_state == icrc_expect;
    end
  end

endmodule
