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
  input  logic [1:0][DATA_VLS-1:0]           head_copy,      // head_valid, one per table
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
  localparam int FOUND_W = 1 + 6 + VL_W + DATA_VLS + 8;   // {any, entry, VL, VL one-hot, weight}

  // TREE SEARCH
  // The first set bit is found by a six-level tree that carries the entry's VL and
  // weight with it, so no 64-way select follows the search.
  function automatic logic [FOUND_W-1:0] first_entry(
    input logic [63:0]               hit,
    input logic [63:0][VL_W-1:0]     vls,
    input logic [63:0][DATA_VLS-1:0] hots,
    input logic [63:0][7:0]          weights
  );
    logic [63:0][FOUND_W-1:0] node;
    for (int i = 0; i < 64; i++) begin
      node[i] = {hit[i], 6'(i), vls[i], hots[i], weights[i]};
    end
    for (int width = 32; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        node[i] = node[2*i][FOUND_W-1] ? node[2*i] : node[2*i+1];
      end
    end
    return node[0];
  endfunction

  // ENTRY ELIGIBILITY
  // The register page keeps each entry's VL as a one-hot that is zero for a zero
  // weight or an absent VL, so eligibility is one AND-OR with the head flags.
  logic [1:0][63:0][VL_W-1:0] entry_vl;
  logic [1:0][63:0]           eligible;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      for (int j = 0; j < 64; j++) begin
        entry_vl[t][j] = table_vl[t][j][VL_W-1:0];
        eligible[t][j] = (table_hot[t][j] & head_copy[t]) != '0;
      end
    end
  end

  // TABLE STATE AND CANDIDATES
  // Each table keeps its entry, the weight left in it, and whether that weight is
  // still the full weight of the entry. The candidate for the next cycle is found
  // one cycle ahead, once for the state as it stands and once for a move past the
  // entry served now.
  logic [1:0][5:0]      entry;
  logic [1:0][7:0]      left;
  logic [1:0]           fresh;

  logic [1:0]           candidate_ok;
  logic [1:0][5:0]      candidate_entry;
  logic [1:0][VL_W-1:0] candidate_vl;
  logic [1:0][DATA_VLS-1:0] candidate_hot;   // candidate_vl as a one-hot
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
      logic [63:0] from_entry;
      logic [63:0] past_candidate;
      logic [FOUND_W-1:0] wrap_stay;
      logic [FOUND_W-1:0] wrap_move;
      for (int j = 0; j < 64; j++) begin
        from_entry[j] = 6'(j) >= entry[t];
        past_candidate[j] = 6'(j) > candidate_entry[t];
      end
      for (int j = 0; j < 64; j++) begin
        weight_stay[t][j] = (!fresh[t] && entry[t] == 6'(j)) ? left[t] : table_weight[t][j];
      end
      wrap_stay = first_entry(eligible[t] & from_entry, entry_vl[t], table_hot[t], weight_stay[t]);
      wrap_move = first_entry(eligible[t] & past_candidate, entry_vl[t], table_hot[t], table_weight[t]);
      found_stay[t] = wrap_stay[FOUND_W-1] ? wrap_stay
                      : first_entry(eligible[t], entry_vl[t], table_hot[t], table_weight[t]);
      found_move[t] = wrap_move[FOUND_W-1] ? wrap_move
                      : first_entry(eligible[t], entry_vl[t], table_hot[t], table_weight[t]);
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

  assign high_open = high_limit == 8'hFF || high_blocks < {high_limit, 6'd0};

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
      entry <= '0;
      left <= '0;
      fresh <= '1;
      candidate_ok <= '0;
      high_blocks <= '0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (serve[t] && stay[t]) begin
          entry[t] <= candidate_entry[t];
          left[t] <= remain[t];
          fresh[t] <= 1'b0;
        end else if (serve[t]) begin
          entry[t] <= candidate_entry[t] + 6'd1;
          fresh[t] <= 1'b1;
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

  // The candidate fields have no reset, to keep it off their select. They are
  // read only while candidate_ok is set, which reset clears.
  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      if (serve[t] && stay[t]) begin
        candidate_left[t] <= remain[t];
      end else if (serve[t]) begin
        {candidate_entry[t], candidate_vl[t], candidate_hot[t], candidate_left[t]} <= found_move[t][FOUND_W-2:0];
      end else begin
        {candidate_entry[t], candidate_vl[t], candidate_hot[t], candidate_left[t]} <= found_stay[t][FOUND_W-2:0];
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
    assert property (@(posedge clk) disable iff (!rst_n)
                     !candidate_ok[t] || candidate_hot[t] == DATA_VLS'(1) << candidate_vl[t]);
  end

endmodule
