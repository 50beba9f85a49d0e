module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int WIDTH = 40;
  localparam int MAX_REPORTS = 3;

  logic             scan_clk = 1'b0;
  logic             scan_en = 1'b0;
  logic             scan_mode = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  wire  [WIDTH-1:0] scan_out;

  bit               used [WIDTH];
  int               length [WIDTH];
  bit               invert [WIDTH];
  int               mismatches [WIDTH];
  int               checked [WIDTH];
  int               pattern_bits = 64;
  int               longest = 0;

  scan_shift_dut u_dut (
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // PATTERN
  // 0011 repeated, except for a window of zeros holding one 1 at a place
  // of the chain's own, so that a chain one flop long or short, or two
  // chains crossed, show.
  function automatic logic pattern(int chain, int index);
    if (index >= 16 && index < 16 + 2 * WIDTH) begin
      return index == 16 + 2 * chain;
    end
    return index[1];
  endfunction

  always #5 scan_clk = ~scan_clk;

  // SETTINGS
  initial begin
    string key;
    string setting;
    int    value;
    int    parity;
    void'($value$plusargs("pattern_bits=%d", pattern_bits));
    for (int chain = 0; chain < WIDTH; chain++) begin
      key = $sformatf("chain%0d=%%s", chain);
      if ($value$plusargs(key, setting)) begin
        if ($sscanf(setting, "%d,%d", value, parity) != 2) begin
          $display("SCAN ERROR bad setting for chain %0d: %s", chain, setting);
          $finish;
        end
        used[chain] = 1'b1;
        length[chain] = value;
        invert[chain] = parity[0];
        if (value > longest) begin
          longest = value;
        end
      end
    end
  end

  // SHIFT
  // Inputs change on the falling edge. After rising edge k the output of a
  // chain of length L shows the bit driven before edge k - L + 1.
  initial begin
    logic expected;
    #1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    for (int chain = 0; chain < WIDTH; chain++) begin
      scan_in[chain] = pattern(chain, 0);
    end
    for (int edge_count = 1; edge_count <= longest + pattern_bits; edge_count++) begin
      @(posedge scan_clk);
      @(negedge scan_clk);
      for (int chain = 0; chain < WIDTH; chain++) begin
        if (used[chain] && edge_count >= length[chain]) begin
          expected = pattern(chain, edge_count - length[chain]) ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= MAX_REPORTS) begin
              $display("SCAN ERROR chain %0d edge %0d: scan_out %b, expected %b", chain, edge_count,
                       scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = pattern(chain, edge_count);
      end
    end

    // RESULTS
    for (int chain = 0; chain < WIDTH; chain++) begin
      if (used[chain]) begin
        if (mismatches[chain] == 0 && checked[chain] >= pattern_bits) begin
          $display("SCAN PASS chain %0d length %0d, %0d bits", chain, length[chain], checked[chain]);
        end else begin
          $display("SCAN FAIL chain %0d length %0d, %0d of %0d bits wrong", chain, length[chain],
                   mismatches[chain], checked[chain]);
        end
      end
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
