// Free list of one bank: head and next registers, pushes chained per cycle, refill requests.
module ibuf_free_list
  import ibuf_pkg::*;
#(
  parameter int BANK = 0,
  parameter int LANES = 2                   // pushes taken per cycle
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // POP AND PUSHES
  input  logic                        pop,
  input  logic [LANES-1:0]            push_valid,   // in port order
  input  logic [LANES-1:0][IDX_W-1:0] push_index,
  output logic [IDX_W-1:0]            head_index,
  output logic                        pop_ready,

  // FREE-LINK WRITES FOR THE PUSHES
  output logic [LANES-1:0]            link_valid,
  output logic [LANES-1:0][IDX_W-1:0] link_index,
  output logic [LANES-1:0][BLK_W-1:0] link_value,

  // REFILL THROUGH THE LINK READ PORT
  output logic                        refill_request,
  output logic [IDX_W-1:0]            refill_index,
  input  logic                        refill_done,
  input  logic [BLK_W-1:0]            refill_value,
  input  logic                        refill_end     // the refilled link points at the head itself
);

  // A free link that points at its own block ends the list.
  typedef enum logic [1:0] {
    NEXT_UNKNOWN = 2'd0,
    NEXT_NONE    = 2'd1,
    NEXT_VALID   = 2'd2
  } next_state_t;

  next_state_t      next_state;
  logic [IDX_W-1:0] next_index;
  logic             head_valid;

  next_state_t      next_state_new;
  logic [IDX_W-1:0] next_index_new;
  logic             head_valid_new;
  logic [IDX_W-1:0] head_index_new;

  assign pop_ready = head_valid && (next_state != NEXT_UNKNOWN);
  assign refill_request = head_valid && (next_state == NEXT_UNKNOWN) && !refill_done;
  assign refill_index = head_index;

  always_comb begin
    // POP
    if (pop) begin
      head_valid_new = (next_state == NEXT_VALID);
      head_index_new = next_index;
      next_state_new = NEXT_UNKNOWN;
      next_index_new = next_index;
    end else begin
      head_valid_new = head_valid;
      head_index_new = head_index;
      next_state_new = next_state;
      next_index_new = next_index;
    end

    // PUSHES IN PORT ORDER
    link_valid = '0;
    link_index = '0;
    link_value = '0;
    for (int l = 0; l < LANES; l++) begin
      if (push_valid[l]) begin
        link_valid[l] = 1'b1;
        link_index[l] = push_index[l];
        link_value[l] = head_valid_new ? {4'(BANK), head_index_new} : {4'(BANK), push_index[l]};
        next_state_new = NEXT_NONE;
        if (head_valid_new) begin
          next_state_new = NEXT_VALID;
        end
        next_index_new = head_index_new;
        head_valid_new = 1'b1;
        head_index_new = push_index[l];
      end
    end

    // REFILL
    // A push in the same cycle already names the next block, so the read is dropped.
    if (refill_done && next_state == NEXT_UNKNOWN && push_valid == '0) begin
      next_state_new = NEXT_VALID;
      if (refill_end) begin
        next_state_new = NEXT_NONE;
      end
      next_index_new = refill_value[IDX_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b1;
      head_index <= '0;
      next_state <= NEXT_VALID;
      next_index <= 7'd1;
    end else begin
      head_valid <= head_valid_new;
      head_index <= head_index_new;
      next_state <= next_state_new;
      next_index <= next_index_new;
    end
  end

  // INVARIANTS
  for (genvar l = 1; l < LANES; l++) begin : gen_check
    assert property (@(posedge clk) disable iff (!rst_n) !push_valid[l] || push_valid[l - 1]);
  end
  assert property (@(posedge clk) disable iff (!rst_n) !pop || pop_ready);
  assert property (@(posedge clk) disable iff (!rst_n)
    !(refill_done && next_state == NEXT_UNKNOWN) || refill_value[BLK_W-1:IDX_W] == 4'(BANK));

endmodule
