// SEC-DED (72,64) Hsiao check bits for the four lanes of a beat.
module ibuf_secded_encode
  import ibuf_pkg::*;
(
  input  logic [DATA_W-1:0]  data,
  output logic [CHECK_W-1:0] check
);

  // Columns: the 56 weight-three bytes in ascending order, then the first
  // eight weight-five bytes. Row j marks the data bits that feed check bit j.
  function automatic logic [8*64-1:0] hsiao_rows();
    logic [8*64-1:0] rows;
    logic [7:0] pattern;
    int bit_index;
    int ones;
    rows = '0;
    bit_index = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < 256; value++) begin
        pattern = 8'(value);
        ones = 0;
        for (int j = 0; j < 8; j++) begin
          ones += int'(pattern[j]);
        end
        if (ones == weight && bit_index < 64) begin
          for (int j = 0; j < 8; j++) begin
            rows[64*j+bit_index] = pattern[j];
          end
          bit_index++;
        end
      end
    end
    return rows;
  endfunction

  localparam logic [8*64-1:0] CHECK_ROWS = hsiao_rows();

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int j = 0; j < 8; j++) begin
        check[8*lane+j] = ^(data[64*lane +: 64] & CHECK_ROWS[64*j +: 64]);
      end
    end
  end

endmodule
