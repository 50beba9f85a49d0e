module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CONTROL_MAX = 1024;
  localparam int PORTS = 4;
  localparam int RESET_CYCLES = 16;
  localparam int HRESET_CYCLES = 2;

  real core_period = 0.64;
  real rx_period = 0.63993;
  real hclk_period = 3.2;

  logic             core_clk = 1'b0;
  logic [PORTS-1:0] rx_clk = '0;
  logic             hclk = 1'b0;
  logic             core_rst_n = 1'b0;
  logic [PORTS-1:0] rx_rst_n = '0;
  logic             hresetn = 1'b0;
  wire  [CONTROL_MAX-1:0] control;

  int controls = 0;
  int check_cycles = 50;
  int core_edges = 0;
  int rx_edges [PORTS];
  int hclk_edges = 0;
  int first_unknown [CONTROL_MAX];
  int unknown_cycles [CONTROL_MAX];
  logic first_value [CONTROL_MAX];

  xcheck_dut u_dut (
    .core_clk   (core_clk),
    .rx_clk     (rx_clk),
    .hclk       (hclk),
    .core_rst_n (core_rst_n),
    .rx_rst_n   (rx_rst_n),
    .hresetn    (hresetn),
    .control    (control)
  );

  // CLOCKS
  // Same phases as the function bench, so the receive clocks drift against core_clk.
  initial begin
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(0.37 * hclk_period);
    forever begin
      #(hclk_period / 2.0);
      hclk = ~hclk;
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_rx
    initial begin
      rx_edges[port] = 0;
      #(core_period * (0.13 + 0.21 * port));
      forever begin
        #(rx_period / 2.0);
        rx_clk[port] = ~rx_clk[port];
      end
    end

    always @(posedge rx_clk[port]) begin
      rx_edges[port]++;
    end
  end

  always @(posedge core_clk) begin
    core_edges++;
  end

  // RESETS
  // hresetn rises after two hclk cycles; core_rst_n and the rx_rst_n rise
  // together, once both core_clk and every rx_clk have seen 16 edges.
  initial begin
    repeat (HRESET_CYCLES) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
  end

  function automatic bit rx_done();
    for (int port = 0; port < PORTS; port++) begin
      if (rx_edges[port] < RESET_CYCLES) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    void'($value$plusargs("controls=%d", controls));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    wait (core_edges >= RESET_CYCLES && rx_done() && hresetn);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    rx_rst_n = '1;
    $display("XCHECK RESET released at %0.3f ns after %0d core edges", $realtime, core_edges);

    // CHECK
    for (int cycle = 1; cycle <= check_cycles; cycle++) begin
      @(negedge core_clk);
      for (int bit_index = 0; bit_index < controls; bit_index++) begin
        if (control[bit_index] !== 1'b0 && control[bit_index] !== 1'b1) begin
          if (unknown_cycles[bit_index] == 0) begin
            first_unknown[bit_index] = cycle;
            first_value[bit_index] = control[bit_index];
          end
          unknown_cycles[bit_index]++;
        end
      end
    end

    for (int bit_index = 0; bit_index < controls; bit_index++) begin
      if (unknown_cycles[bit_index] > 0) begin
        $display("XCHECK UNKNOWN bit %0d cycle %0d value %b cycles %0d", bit_index, first_unknown[bit_index],
                 first_value[bit_index], unknown_cycles[bit_index]);
      end
    end
    $display("XCHECK DONE checked %0d bits over %0d cycles", controls, check_cycles);
    $finish;
  end

endmodule
