// Reflected CRC functions and the constant maps built from them.
package ibuf_crc_pkg;

  // POLYNOMIALS AND RESIDUES
  localparam logic [31:0] ICRC_POLY = 32'hEDB8_8320;     // 0x04C11DB7 reflected
  localparam logic [31:0] ICRC_INIT = 32'hFFFF_FFFF;
  localparam logic [31:0] ICRC_RESIDUE = 32'hDEBB_20E3;  // register after a message and its own ICRC
  localparam logic [31:0] VCRC_POLY = 32'h0000_D008;     // 0x100B reflected
  localparam logic [31:0] VCRC_INIT = 32'h0000_FFFF;
  localparam logic [31:0] VCRC_RESIDUE = 32'h0000_556F;  // register after a message and its own VCRC

  // One byte through the register, least significant bit first. A 16-bit CRC
  // uses the low half, and the upper half stays zero.
  function automatic logic [31:0] crc_step(
    input logic [31:0] state,
    input logic [31:0] poly,
    input logic [7:0]  value
  );
    logic [31:0] next;
    logic feedback;
    next = state;
    for (int b = 0; b < 8; b++) begin
      feedback = next[0] ^ value[b];
      next = next >> 1;
      if (feedback) begin
        next = next ^ poly;
      end
    end
    return next;
  endfunction

  function automatic logic [31:0] crc_zeros(
    input logic [31:0] state,
    input logic [31:0] poly,
    input int          count
  );
    logic [31:0] next;
    next = state;
    for (int i = 0; i < count; i++) begin
      next = crc_step(next, poly, 8'h00);
    end
    return next;
  endfunction

  // Row o (bits 256*o and up) holds the beat bits that feed register bit o,
  // for a register that starts at zero. The low 32 columns of a row also give
  // A^32 of a starting register, because a reflected register shifts out
  // exactly as the first bytes do. The tables are flat vectors, since some
  // simulators take no variable index into a packed array of two dimensions.
  function automatic logic [32*256-1:0] crc_beat_rows(input logic [31:0] poly);
    logic [32*256-1:0] rows;
    logic [31:0] column;
    rows = '0;
    for (int b = 0; b < 8; b++) begin
      column = crc_step(32'd0, poly, 8'(1 << b));
      for (int j = 31; j >= 0; j--) begin
        for (int o = 0; o < 32; o++) begin
          rows[256*o+8*j+b] = column[o];
        end
        column = crc_step(column, poly, 8'h00);
      end
    end
    return rows;
  endfunction

  // Expected register after an end beat whose trailing bytes were zeroed.
  // Entry e is for a last valid byte at offset e - skip, where skip is 0
  // for the VCRC and 2 for the ICRC, which stops before the VCRC field.
  function automatic logic [32*32-1:0] crc_end_table(
    input logic [31:0] poly,
    input logic [31:0] residue,
    input int          skip
  );
    logic [32*32-1:0] table_out;
    for (int e = 0; e < 32; e++) begin
      table_out[32*e +: 32] = crc_zeros(residue, poly, 31 - e + skip);
    end
    return table_out;
  endfunction

endpackage
