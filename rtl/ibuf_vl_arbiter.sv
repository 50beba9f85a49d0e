// VL arbitration over the high and low VLArbitrationTables.
module ibuf_vl_arbiter
  import ibuf_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_enable,

  // TABLES AND LIMIT
  input  logic [1:0][63:0][3:0]              table_vl,       // 0 high, 1 low
  input  logic [1:0][63:0][7:0]              table_weight,
  input  logic [1:0][63:0][DATA_VLS-1:0]     table_hot,      // VL one-hot, zero if never served
  input  logic [7:0]                         high_limit,

  // VL HEADS
  input  logic [DATA_VLS-1:0]                head_valid,
  input  logic [DATA_VLS-1:0]                head_stay,      // head_valid to come without a pop
  input  logic [DATA_VLS-1:0]                head_pop,       // head_valid to come with a pop
  input  logic [DATA_VLS-1:0][DESC_W-1:0]    head_desc,
  input  logic [DATA_VLS-1:0][6:0]           head_blocks,
  input  logic                               allow,          // room for one more request
  output logic [DATA_VLS-1:0]                pop,            // one-hot

  // HEAD REQUESTS
  output logic                               hreq_valid,
  output logic [3:0]                         hreq_vl,
  output logic [OPORT_W-1:0]                 hreq_oport,
  output logic [6:0]                         hreq_blocks,
  output logic [BLK_W-1:0]                   hreq_first,
  output logic [BYTES_W-1:0]                 hreq_bytes
);

  localparam int HIGH = 0;
  localparam int LOW = 1;
  localparam int PLACE_W = 32;                           // {group, groups after, slot, slots after}
  localparam int FOUND_W = 1 + PLACE_W + DATA_VLS + 8;   // {any, place, VL one-hot, weight}

  // GROUP SEARCH
  // The first set bit is found in two steps of eight: the first entry in each
  // group of eight, then the first group that has one. Both steps are one-hot
  // AND-OR selects that carry the entry's VL and weight, so no 64-way select
  // follows the search. The VL travels as the one-hot only, to narrow the
  // selects, and is encoded after the choice. The entry travels as one-hot and
  // thermometer codes of its group and slot, so that the mask of the entries past
  // it is one AND-OR in the next cycle. These are constants at the leaves.
  function automatic logic [FOUND_W-1:0] first_entry(
    input logic [63:0]               hit,
    input logic [63:0][DATA_VLS-1:0] hots,
    input logic [63:0][7:0]          weights
  );
    logic [7:0]              group_any;
    logic [7:0][FOUND_W-2:0] group_found;
    logic [FOUND_W-2:0]      found;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = hit[8*g +: 8] != '0;
      group_found[g] = '0;
      for (int k = 0; k < 8; k++) begin
        if (hit[8*g + k] && (hit[8*g +: 8] & 8'((1 << k) - 1)) == '0) begin
          group_found[g] = group_found[g] | {8'(1) << g, 8'hFE << g, 8'(1) << k, 8'hFE << k,
                                             hots[8*g + k], weights[8*g + k]};
        end
      end
    end
    found = '0;
    for (int g = 0; g < 8; g++) begin
      if (group_any[g] && (group_any & 8'((1 << g) - 1)) == '0) begin
        found = found | group_found[g];
      end
    end
    return {group_any != '0, found};
  endfunction

  // ENTRY ELIGIBILITY
  // The register page keeps each entry's VL as a one-hot that is zero for a zero
  // weight or an absent VL. Eligibility is registered, so the searches start from
  // a local flop. Each entry is prepared for its VL's head flag with and without a
  // pop, and the pop is matched against both candidates' VLs ahead of the choice.
  logic [1:0][63:0][VL_W-1:0] entry_vl;
  logic [1:0][63:0]           eligible;
  logic [1:0][63:0]           eligible_stay;
  logic [1:0][63:0]           eligible_pop;
  logic [1:0][1:0][63:0]      candidate_match;   // [candidate table][entry table]

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      for (int j = 0; j < 64; j++) begin
        entry_vl[t][j] = table_vl[t][j][VL_W-1:0];
        eligible_stay[t][j] = (table_hot[t][j] & head_stay) != '0;
        eligible_pop[t][j] = (table_hot[t][j] & head_pop) != '0;
      end
    end
  end

  // TABLE STATE AND CANDIDATES
  // Each table keeps its entry, as a mask of the entries at or after it, and the
  // weight left in it, marked on the entry once some has been taken. The candidate
  // for the next cycle is found one cycle ahead, once for the state as it stands
  // and once for a move past the entry served now.
  logic [1:0][63:0]     from_entry;
  logic [1:0][63:0]     partial;        // current entry, weight taken from it
  logic [1:0][7:0]      left;

  logic [1:0]           candidate_ok;
  logic [1:0][7:0]      candidate_group;        // one-hot
  logic [1:0][7:0]      candidate_group_after;
  logic [1:0][7:0]      candidate_slot;         // one-hot in the group
  logic [1:0][7:0]      candidate_slot_after;
  logic [1:0][VL_W-1:0] candidate_vl;
  logic [1:0][DATA_VLS-1:0] candidate_hot;   // VL one-hot
  logic [1:0][63:0]     at_candidate;
  logic [1:0][63:0]     past_candidate;
  logic [1:0][7:0]      candidate_left;

  logic [1:0]           candidate_ready;
  logic [1:0]           candidate_lost;
  logic [1:0][6:0]      candidate_blocks;
  logic [1:0][7:0]      remain;
  logic [1:0]           stay;
  logic [1:0][DATA_VLS-1:0] longer;      // candidate_left above the VL's head blocks
  logic [1:0]           serve;
  logic [1:0][FOUND_W-1:0] found_stay;
  logic [1:0][FOUND_W-1:0] found_move;
  logic [1:0][63:0][7:0] weight_stay;   // table weights, the served entry holding what is left

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      logic [FOUND_W-1:0] wrap_stay;
      logic [FOUND_W-1:0] wrap_move;
      for (int j = 0; j < 64; j++) begin
        at_candidate[t][j] = candidate_group[t][j/8] && candidate_slot[t][j%8];
        past_candidate[t][j] = candidate_group_after[t][j/8] || (candidate_group[t][j/8] && candidate_slot_after[t][j%8]);
        weight_stay[t][j] = partial[t][j] ? left[t] : table_weight[t][j];
      end
      wrap_stay = first_entry(eligible[t] & from_entry[t], table_hot[t], weight_stay[t]);
      wrap_move = first_entry(eligible[t] & past_candidate[t], table_hot[t], table_weight[t]);
      found_stay[t] = wrap_stay[FOUND_W-1] ? wrap_stay
                      : first_entry(eligible[t], table_hot[t], table_weight[t]);
      found_move[t] = wrap_move[FOUND_W-1] ? wrap_move
                      : first_entry(eligible[t], table_hot[t], table_weight[t]);
      candidate_vl[t] = '0;
      for (int v = 0; v < DATA_VLS; v++) begin
        candidate_vl[t] = candidate_vl[t] | (candidate_hot[t][v] ? VL_W'(v) : '0);
      end
      candidate_ready[t] = candidate_ok[t] && (candidate_hot[t] & head_valid) != '0;
      candidate_lost[t] = candidate_ok[t] && (candidate_hot[t] & head_valid) == '0;
      candidate_blocks[t] = '0;
      for (int v = 0; v < DATA_VLS; v++) begin
        candidate_blocks[t] = candidate_blocks[t] | (candidate_hot[t][v] ? head_blocks[v] : 7'd0);
        longer[t][v] = candidate_left[t] > 8'(head_blocks[v]);
      end
      remain[t] = candidate_left[t] - 8'(candidate_blocks[t]);
      stay[t] = (candidate_hot[t] & longer[t]) != '0;
    end
  end

  // HIGH LIMIT
  logic [13:0] high_blocks;               // high blocks since low was served or passed up
  logic        high_open;
  logic        stall;
  logic [6:0]  served_blocks;
  logic [13:0] high_sum;

  // Sums and selects that need the choice are prepared from both candidates, so the
  // choice only picks one of them.
  assign high_sum = high_blocks + 14'(candidate_blocks[HIGH]);

  // A count of zero opens the high table whatever the limit, so that limit 0 still
  // lets one high packet go between low opportunities.
  assign high_open = high_limit == 8'hFF || high_blocks == '0 || high_blocks < {high_limit, 6'd0};

  // A candidate whose VL lost its head since it was found makes the whole choice
  // wait one cycle, to avoid passing over an entry on stale information.
  assign stall = candidate_lost[HIGH] || candidate_lost[LOW] || !allow;

  // The pop goes to the VL queues as a one-hot vector, so their updates need no VL
  // compare after the choice.
  logic                pop_valid;
  logic [VL_W-1:0]     pop_vl;

  always_comb begin
    serve = '0;
    if (!stall) begin
      if (candidate_ready[HIGH] && (high_open || !candidate_ready[LOW])) begin
        serve[HIGH] = 1'b1;
      end else if (candidate_ready[LOW]) begin
        serve[LOW] = 1'b1;
      end
    end
    for (int v = 0; v < DATA_VLS; v++) begin
      pop[v] = (serve[HIGH] && candidate_hot[HIGH][v]) || (serve[LOW] && candidate_hot[LOW][v]);
    end
    pop_valid = |serve;
    pop_vl = serve[HIGH] ? candidate_vl[HIGH] : candidate_vl[LOW];
    served_blocks = serve[HIGH] ? candidate_blocks[HIGH] : candidate_blocks[LOW];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      from_entry <= '1;
      partial <= '0;
      left <= '0;
      candidate_ok <= '0;
      high_blocks <= '0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (serve[t] && stay[t]) begin
          from_entry[t] <= at_candidate[t] | past_candidate[t];
          partial[t] <= at_candidate[t];
          left[t] <= remain[t];
        end else if (serve[t]) begin
          // Past entry 63 the mask is empty, and the search falls back to the
          // full table, which is the same as starting at entry 0.
          from_entry[t] <= past_candidate[t];
          partial[t] <= '0;
          candidate_ok[t] <= found_move[t][FOUND_W-1];
        end else begin
          candidate_ok[t] <= found_stay[t][FOUND_W-1];
        end
      end
      if (!stall && !candidate_ready[LOW]) begin
        high_blocks <= serve[HIGH] ? 14'(candidate_blocks[HIGH]) : 14'd0;
      end else if (serve[LOW]) begin
        high_blocks <= 14'd0;
      end else if (serve[HIGH] && high_blocks < 14'h3F80) begin   // stop above 254 x 64
        high_blocks <= high_sum;
      end
    end
  end

  // ELIGIBILITY REGISTER
  // A table write reaches the eligibility one cycle after the entry. A candidate
  // found on the old VL's flag is then caught by the head check like any other
  // stale candidate.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int t = 0; t < 2; t++) begin
        for (int j = 0; j < 64; j++) begin
          candidate_match[c][t][j] = (table_hot[t][j] & candidate_hot[c]) != '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= '0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        for (int j = 0; j < 64; j++) begin
          if ((serve[HIGH] && candidate_match[HIGH][t][j]) || (serve[LOW] && candidate_match[LOW][t][j])) begin
            eligible[t][j] <= eligible_pop[t][j];
          end else begin
            eligible[t][j] <= eligible_stay[t][j];
          end
        end
      end
    end
  end

  // The candidate fields have no reset, to keep it off their select. They are
  // read only while candidate_ok is set, which reset clears.
  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      if (serve[t] && stay[t]) begin
        candidate_left[t] <= remain[t];
      end else if (serve[t]) begin
        {candidate_group[t], candidate_group_after[t], candidate_slot[t], candidate_slot_after[t],
         candidate_hot[t], candidate_left[t]} <= found_move[t][FOUND_W-2:0];
      end else begin
        {candidate_group[t], candidate_group_after[t], candidate_slot[t], candidate_slot_after[t],
         candidate_hot[t], candidate_left[t]} <= found_stay[t][FOUND_W-2:0];
      end
    end
  end

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hreq_valid <= 1'b0;
    end else begin
      hreq_valid <= pop_valid;
    end
  end

  logic hreq_clk;

  ibuf_clock_gate u_hreq_gate (
    .clk        (clk),
    .enable     (pop_valid),
    .test_enable(test_enable),
    .gclk       (hreq_clk)
  );

  logic [DESC_W-1:0] pop_desc;

  always_comb begin
    pop_desc = '0;
    for (int v = 0; v < DATA_VLS; v++) begin
      pop_desc = pop_desc | (pop[v] ? head_desc[v] : '0);
    end
  end

  always_ff @(posedge hreq_clk) begin
    hreq_vl <= 4'(pop_vl);
    hreq_oport <= pop_desc[OPORT_W-1:0];
    hreq_blocks <= served_blocks;
    hreq_first <= pop_desc[DESC_W-1 -: BLK_W];
    hreq_bytes <= pop_desc[OPORT_W +: BYTES_W];
  end

  // INVARIANTS
  for (genvar t = 0; t < 2; t++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) !candidate_ok[t] || $onehot(candidate_hot[t]));
    assert property (@(posedge clk) disable iff (!rst_n)
                     !candidate_ok[t] || ($onehot(candidate_group[t]) && $onehot(candidate_slot[t])
                                          && candidate_group_after[t] == ~((candidate_group[t] << 1) - 8'd1)
                                          && candidate_slot_after[t] == ~((candidate_slot[t] << 1) - 8'd1)));
    assert property (@(posedge clk) disable iff (!rst_n) (~from_entry[t] & (~from_entry[t] + 64'd1)) == '0);
    assert property (@(posedge clk) disable iff (!rst_n)
                     $onehot0(partial[t]) && (partial[t] & ~(from_entry[t] & ~(from_entry[t] << 1))) == '0);

    for (genvar j = 0; j < 64; j++) begin : g_entry
      assert property (@(posedge clk) disable iff (!rst_n)
                       table_hot[t][j] == '0 || table_hot[t][j] == DATA_VLS'(1) << entry_vl[t][j]);
      assert property (@(posedge clk) disable iff (!rst_n)
                       $stable(table_hot[t][j]) |-> eligible[t][j] == ((table_hot[t][j] & head_valid) != '0));
    end
  end

endmodule
