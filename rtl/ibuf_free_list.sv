// Free list of one bank: three cached entries, pushes chained per cycle, refill requests.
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
  next_state_t      third_state;             // link of the next block
  logic [IDX_W-1:0] third_index;
  logic             head_valid;
  logic [IDX_W-1:0] refill_address;          // block whose link the returning read holds

  next_state_t      next_state_new;
  logic [IDX_W-1:0] next_index_new;
  next_state_t      third_state_new;
  logic [IDX_W-1:0] third_index_new;
  logic             head_valid_new;
  logic [IDX_W-1:0] head_index_new;

  // A pop needs the next block known. The third block lets a second pop follow before
  // the refill of the first has returned. The ready flag is registered, because the
  // allocator's search and the walkers' reads follow it within the same cycle.
  assign refill_request = !refill_done
                       && ((head_valid && next_state == NEXT_UNKNOWN)
                        || (next_state == NEXT_VALID && third_state == NEXT_UNKNOWN));
  assign refill_index = (next_state == NEXT_UNKNOWN) ? head_index : next_index;

  // REFILL TARGET
  // The returning link fills the entry after the block that was read, found from the
  // registers. Pops and pushes in the same cycle then move that entry, so its position is
  // tracked through them and the value joins at the last select.
  logic refill_to_next;
  logic refill_to_third;

  assign refill_to_next = refill_done && head_valid && next_state == NEXT_UNKNOWN
                       && head_index == refill_address;
  assign refill_to_third = refill_done && next_state == NEXT_VALID && third_state == NEXT_UNKNOWN
                        && next_index == refill_address;

  // Both outcomes of the pop are built and the pop selects between them last, since it
  // arrives late from the bank search.
  logic [1:0]                        case_head_valid;
  logic [1:0][IDX_W-1:0]             case_head_index;
  next_state_t [1:0]                 case_next_state;
  logic [1:0][IDX_W-1:0]             case_next_index;
  next_state_t [1:0]                 case_third_state;
  logic [1:0][IDX_W-1:0]             case_third_index;
  logic [1:0][LANES-1:0][BLK_W-1:0]  case_link_value;
  logic [1:0]                        case_ready;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic refill_next;
      logic refill_third;

      // POP
      if (c == 1) begin
        case_head_valid[c] = (next_state == NEXT_VALID);
        case_head_index[c] = next_index;
        case_next_state[c] = third_state;
        case_next_index[c] = third_index;
        case_third_state[c] = NEXT_UNKNOWN;
        case_third_index[c] = third_index;
        refill_next = refill_to_third;
        refill_third = 1'b0;
      end else begin
        case_head_valid[c] = head_valid;
        case_head_index[c] = head_index;
        case_next_state[c] = next_state;
        case_next_index[c] = next_index;
        case_third_state[c] = third_state;
        case_third_index[c] = third_index;
        refill_next = refill_to_next;
        refill_third = refill_to_third;
      end

      // PUSHES IN PORT ORDER
      case_link_value[c] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (push_valid[l]) begin
          case_link_value[c][l] = case_head_valid[c] ? {4'(BANK), case_head_index[c]} : {4'(BANK), push_index[l]};
          case_third_state[c] = case_head_valid[c] ? case_next_state[c] : NEXT_NONE;
          case_third_index[c] = case_next_index[c];
          case_next_state[c] = case_head_valid[c] ? NEXT_VALID : NEXT_NONE;
          case_next_index[c] = case_head_index[c];
          case_head_valid[c] = 1'b1;
          case_head_index[c] = push_index[l];
          refill_third = refill_next;
          refill_next = 1'b0;
        end
      end

      // A refill always leaves the next entry known, so the ready flag skips the
      // returning link value.
      case_ready[c] = case_head_valid[c] && (refill_next || case_next_state[c] != NEXT_UNKNOWN);

      // REFILL
      if (refill_next) begin
        case_next_state[c] = refill_end ? NEXT_NONE : NEXT_VALID;
        case_next_index[c] = refill_value[IDX_W-1:0];
      end
      if (refill_third) begin
        case_third_state[c] = refill_end ? NEXT_NONE : NEXT_VALID;
        case_third_index[c] = refill_value[IDX_W-1:0];
      end
    end
  end

  assign head_valid_new = case_head_valid[pop];
  assign head_index_new = case_head_index[pop];
  assign next_state_new = case_next_state[pop];
  assign next_index_new = case_next_index[pop];
  assign third_state_new = case_third_state[pop];
  assign third_index_new = case_third_index[pop];
  assign link_value = case_link_value[pop];
  assign link_valid = push_valid;
  for (genvar l = 0; l < LANES; l++) begin : gen_link
    assign link_index[l] = push_valid[l] ? push_index[l] : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b1;
      pop_ready <= 1'b1;
      head_index <= '0;
      next_state <= NEXT_VALID;
      next_index <= 7'd1;
      third_state <= NEXT_VALID;
      third_index <= 7'd2;
      refill_address <= '0;
    end else begin
      head_valid <= head_valid_new;
      pop_ready <= case_ready[pop];
      head_index <= head_index_new;
      next_state <= next_state_new;
      next_index <= next_index_new;
      third_state <= third_state_new;
      third_index <= third_index_new;
      refill_address <= refill_index;
    end
  end

  // INVARIANTS
  for (genvar l = 1; l < LANES; l++) begin : gen_check
    assert property (@(posedge clk) disable iff (!rst_n) !push_valid[l] || push_valid[l - 1]);
  end
  assert property (@(posedge clk) disable iff (!rst_n) !pop || pop_ready);
  assert property (@(posedge clk) disable iff (!rst_n) pop_ready == (head_valid && next_state != NEXT_UNKNOWN));
  assert property (@(posedge clk) disable iff (!rst_n) !(refill_done && next_state == NEXT_UNKNOWN) || refill_to_next);
  assert property (@(posedge clk) disable iff (!rst_n)
    !refill_done || refill_value[BLK_W-1:IDX_W] == 4'(BANK));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(head_valid && next_state == NEXT_VALID) || next_index != head_index);

endmodule
