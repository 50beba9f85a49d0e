// Rotating order among the ports, registered for the turn that follows.
module ibuf_rotation #(
  parameter int PORTS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [1:0]                  turn,
  output logic [PORTS-1:0][PORTS-1:0] ahead    // ahead[p][q]: port q goes before port p
);

  // A port's place in the turn is a two-bit difference that wraps, since a signed
  // remainder would be elaborated as a divider.
  always_ff @(posedge clk) begin
    logic [1:0] next_turn;
    next_turn = turn + 2'd1;
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
        if (!rst_n) begin
          ahead[p][q] <= q < p;
        end else begin
          ahead[p][q] <= 2'(2'(q) - next_turn) < 2'(2'(p) - next_turn);
        end
      end
    end
  end

endmodule
