// Free list of one bank: three cached entries, pushes chained per cycle, chained refill reads.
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
  input  logic                        refill_take,   // the refill read goes out in this cycle
  input  logic                        refill_done,
  input  logic [BLK_W-1:0]            refill_value,
  input  logic                        refill_end     // the entry that was read ends the list
);

  localparam int DEPTH = 3;
  localparam int LIST_W = DEPTH + LANES + 1;

  // CACHED ENTRIES
  // The first known entries of the list, head first. The list ends after the last of
  // them when ends is set. aimed marks a refill read in flight for the link of the last
  // known entry, which is the only entry a refill ever reads.
  logic [DEPTH-1:0][IDX_W-1:0] entry;
  logic [1:0]                  known;
  logic                        ends;
  logic                        aimed;
  logic                        returning;
  logic                        chase;

  // A returning link is read again in its own cycle, straight from the macro, so that a
  // bank keeps up one pop a cycle. Otherwise each pop past the cached entries would wait
  // two cycles for its link. The request does not wait for the end flag of the returning
  // entry, to keep the macro output off the read enable, and a read past the end is
  // dropped when it returns, as is a link that finds all entries known. The head alone
  // may be popped while its link returns, because the link then becomes the new head.
  assign returning = refill_done && aimed;
  assign chase = returning;
  assign refill_request = chase || (known != 2'd0 && known != 2'(DEPTH) && !ends);
  logic [IDX_W-1:0] tail;

  always_comb begin
    tail = entry[0];
    for (int e = 1; e < DEPTH; e++) begin
      if (known == 2'(e + 1)) begin
        tail = entry[e];
      end
    end
  end

  assign refill_index = chase ? refill_value[IDX_W-1:0] : tail;

  // Both outcomes of the pop are built and the pop selects between them last, since it
  // arrives late from the bank search.
  logic [1:0][DEPTH-1:0][IDX_W-1:0] case_entry;
  logic [1:0][1:0]                  case_known;
  logic [1:0]                       case_ends;
  logic [1:0]                       case_aimed;
  logic [1:0]                       case_ready;
  logic [1:0][LANES-1:0][BLK_W-1:0] case_link_value;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic [LIST_W-1:0][IDX_W-1:0] list;
      int                           count;
      logic                         kept;

      // POP
      list = '0;
      for (int e = 0; e < DEPTH - c; e++) begin
        list[e] = entry[e + c];
      end
      count = int'(known) - c;
      if (count < 0) begin
        count = 0;
      end

      // RETURNING LINK
      kept = count > 0;
      case_ends[c] = ends || (returning && refill_end);
      // The link is written behind the known entries even when it ends the list, since
      // it then only repeats the last entry, so the end flag reaches the counts alone.
      if (chase) begin
        kept = returning && !refill_end && count < DEPTH;
        if (count < DEPTH) begin
          list[count] = refill_value[IDX_W-1:0];
        end
        if (kept) begin
          count = count + 1;
        end
      end

      // PUSHES IN PORT ORDER
      // A push beyond the depth drops the last cached entry, and with it the end flag and
      // the read aimed at its link.
      case_link_value[c] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (push_valid[l]) begin
          case_link_value[c][l] = (count > 0) ? {4'(BANK), list[0]} : {4'(BANK), push_index[l]};
          for (int e = LIST_W - 1; e > 0; e--) begin
            list[e] = list[e - 1];
          end
          list[0] = push_index[l];
          count = count + 1;
          if (count > DEPTH) begin
            count = DEPTH;
            kept = 1'b0;
            case_ends[c] = 1'b0;
          end
        end
      end

      for (int e = 0; e < DEPTH; e++) begin
        case_entry[c][e] = list[e];
      end
      case_known[c] = 2'(count);
      case_aimed[c] = refill_request && kept;
      case_ready[c] = count >= 2 || (count == 1 && (case_ends[c] || (kept && refill_take)));
    end
  end

  assign link_value = case_link_value[pop];
  assign link_valid = push_valid;
  for (genvar l = 0; l < LANES; l++) begin : gen_link
    assign link_index[l] = push_valid[l] ? push_index[l] : '0;
  end
  assign head_index = entry[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < DEPTH; e++) begin
        entry[e] <= IDX_W'(e);
      end
      known <= 2'(DEPTH);
      ends <= 1'b0;
      aimed <= 1'b0;
      pop_ready <= 1'b1;
    end else begin
      entry <= case_entry[pop];
      known <= case_known[pop];
      ends <= case_ends[pop];
      aimed <= case_aimed[pop];
      pop_ready <= case_ready[pop];
    end
  end

  // INVARIANTS
  for (genvar l = 1; l < LANES; l++) begin : gen_check
    assert property (@(posedge clk) disable iff (!rst_n) !push_valid[l] || push_valid[l - 1]);
  end
  assert property (@(posedge clk) disable iff (!rst_n) !pop || pop_ready);
  assert property (@(posedge clk) disable iff (!rst_n) pop_ready == (known >= 2'd2 || (known == 2'd1 && (ends || returning))));
  assert property (@(posedge clk) disable iff (!rst_n) known <= 2'(DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) !aimed || (known != 2'd0 && !ends));
  // After a pop the new head is known, or the list is known to be empty.
  assert property (@(posedge clk) disable iff (!rst_n) known != 2'd0 || ends);
  assert property (@(posedge clk) disable iff (!rst_n)
    !refill_done || refill_value[BLK_W-1:IDX_W] == 4'(BANK));
  // One pop a cycle: a returning link leaves the bank ready, unless it was popped down
  // to the returning entry alone and the chained read lost the port.
  assert property (@(posedge clk) disable iff (!rst_n)
    returning && !refill_end && (!pop || known >= 2'd2 || refill_take) |=> pop_ready);
  assert property (@(posedge clk) disable iff (!rst_n)
    !(known >= 2'd2) || entry[1] != entry[0]);

endmodule
