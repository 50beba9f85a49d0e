// Descriptor FIFOs, chain writes and prefetch reads of the data VLs.
module ibuf_vl_queue
  import ibuf_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_enable,

  // COMMITS
  input  logic                               commit_valid,
  input  logic [VL_W-1:0]                    commit_vl,
  input  logic [DESC_W-1:0]                  commit_desc,

  // HEAD REQUESTS
  input  logic [DATA_VLS-1:0]                pop,            // one-hot
  output logic [DATA_VLS-1:0]                head_valid,
  output logic [DATA_VLS-1:0]                head_stay,      // head_valid to come without a pop
  output logic [DATA_VLS-1:0]                head_pop,       // head_valid to come with a pop
  output logic [DATA_VLS-1:0][DESC_W-1:0]    head_desc,
  output logic [DATA_VLS-1:0][6:0]           head_blocks,

  // CHAIN WRITES
  output logic                               chain_valid,
  output logic [BLK_W-1:0]                   chain_block,
  output logic [VL_W-1:0]                    chain_vl,
  output logic [DESC_W-1:0]                  chain_desc,
  input  logic                               chain_credit,

  // PREFETCH
  output logic                               pf_valid,
  output logic [BLK_W-1:0]                   pf_block,
  output logic [PF_TAG_W-1:0]                pf_tag,
  input  logic                               pf_credit,
  input  logic                               pf_rsp_valid,
  input  logic [PF_TAG_W-1:0]                pf_rsp_tag,
  input  logic [DESC_W-1:0]                  pf_rsp_desc
);

  localparam int SLOT_W = $clog2(DESC_SLOTS);
  localparam int CHAIN_DEPTH = 16;
  localparam int CHAIN_PTR_W = $clog2(CHAIN_DEPTH);
  localparam int LINKED_W = 12;
  localparam int CHAIN_ENTRY_W = VL_W + BLK_W + DESC_W;
  localparam int CHAIN_CREDIT_W = $clog2(CHAIN_CREDITS + 1);
  localparam int PF_CREDIT_W = $clog2(PF_CREDITS + 1);

  // PER-VL STATE
  // The window of a VL is the DESC_SLOTS oldest packets not yet requested. Its slots
  // are filled, or wait for a prefetch that is due or in flight. A prefetch must not
  // pass the chain write of the entry it reads. A linked commit adds one to both the
  // linked count and the chain writes not sent, so their difference (settled) moves
  // only on pops and sent chain writes, and prefetch waits while it is negative.
  // A chain write is counted from the output register, a cycle after it leaves,
  // which keeps the chain queue's read select off this path.
  logic [DATA_VLS-1:0][DESC_SLOTS-1:0][DESC_W-1:0] slot_desc;
  logic [DATA_VLS-1:0][DESC_SLOTS-1:0]             filled;
  logic [DATA_VLS-1:0][DESC_SLOTS-1:0]             head;           // one-hot
  logic [DATA_VLS-1:0][DESC_SLOTS-1:0]             after;          // rotated head
  logic [DATA_VLS-1:0][DESC_SLOTS-1:0]             upper;          // slots at or above the head
  logic [DATA_VLS-1:0][SLOT_W:0]                   count;          // packets in the window
  logic [DATA_VLS-1:0][LINKED_W-1:0]               linked;         // linked, not yet due
  logic [DATA_VLS-1:0][DESC_SLOTS-1:0]             due;            // left, prefetch not sent
  logic [DATA_VLS-1:0][LINKED_W:0]                 settled;        // linked less chain writes not sent
  logic [DATA_VLS-1:0][DESC_SLOTS-1:0][BLK_W-1:0]  tail_block;     // first blocks of the last DESC_SLOTS commits
  logic [DATA_VLS-1:0][SLOT_W-1:0]                 tail_next;
  logic [DATA_VLS-1:0][SLOT_W-1:0]                 head_slot;      // head, binary
  logic [DATA_VLS-1:0][SLOT_W-1:0]                 after_slot;     // head plus one, binary

  function automatic logic [DESC_SLOTS-1:0] first_one(input logic [DESC_SLOTS-1:0] slots);
    logic [DESC_SLOTS-1:0] pick;
    logic                  seen;
    seen = 1'b0;
    for (int k = 0; k < DESC_SLOTS; k++) begin
      pick[k] = slots[k] && !seen;
      seen = seen || slots[k];
    end
    return pick;
  endfunction

  // The oldest due slot is the first at or above the head, else the first below it.
  // Both searches run side by side and the wrap only selects between them.
  function automatic logic [DESC_SLOTS-1:0] oldest_due(
    input logic [DESC_SLOTS-1:0] slots,
    input logic [DESC_SLOTS-1:0] above
  );
    return (slots & above) != '0 ? first_one(slots & above) : first_one(slots);
  endfunction

  function automatic logic [DESC_W-1:0] select_desc(
    input logic [DESC_SLOTS-1:0]             hot,
    input logic [DESC_SLOTS-1:0][DESC_W-1:0] descs
  );
    logic [DESC_W-1:0] desc;
    desc = '0;
    for (int k = 0; k < DESC_SLOTS; k++) begin
      desc = desc | (hot[k] ? descs[k] : '0);
    end
    return desc;
  endfunction

  // EVENT DECODE
  logic [DATA_VLS-1:0] commit_hit;
  logic [DATA_VLS-1:0] direct;
  logic [DATA_VLS-1:0] link_now;
  logic [DATA_VLS-1:0] pop_hit;
  logic [DATA_VLS-1:0] pf_hit;
  logic [DATA_VLS-1:0] chain_sent;
  logic [DATA_VLS-1:0] pf_ready;
  logic [DATA_VLS-1:0][SLOT_W-1:0] pf_slot;
  logic [DATA_VLS-1:0][DESC_SLOTS-1:0] pf_pick;   // oldest due slot, one-hot
  logic [DATA_VLS-1:0][DESC_W-1:0] next_desc;

  logic                chain_send;
  logic                pf_send;
  logic [DATA_VLS-1:0] pf_grant;

  always_comb begin
    for (int v = 0; v < DATA_VLS; v++) begin
      commit_hit[v] = commit_valid && commit_vl == VL_W'(v);
      direct[v] = linked[v] == '0 && count[v] < (SLOT_W+1)'(DESC_SLOTS);
      link_now[v] = commit_hit[v] && !direct[v];
      pop_hit[v] = pop[v];
      pf_hit[v] = pf_grant[v];
      chain_sent[v] = chain_valid && chain_vl == VL_W'(v);
      pf_pick[v] = oldest_due(due[v], upper[v]);
      pf_slot[v] = '0;
      for (int k = 0; k < DESC_SLOTS; k++) begin
        pf_slot[v] = pf_slot[v] | (pf_pick[v][k] ? SLOT_W'(k) : '0);
      end
      pf_ready[v] = due[v] != '0 && !settled[v][LINKED_W];
      after[v] = {head[v][DESC_SLOTS-2:0], head[v][DESC_SLOTS-1]};
      head_desc[v] = select_desc(head[v], slot_desc[v]);
      next_desc[v] = select_desc(after[v], slot_desc[v]);
    end
  end

  // COUNT STEPS
  // Head requests are decided late in the cycle, so each count is stepped ahead for
  // a cycle with and without the pop, and the request only selects. The pop selects
  // through an AND-OR so that synthesis keeps the steps ahead of it.
  logic [DATA_VLS-1:0]               due_next;       // a pop now leaves a prefetch due
  logic [DATA_VLS-1:0][SLOT_W:0]     count_stay;
  logic [DATA_VLS-1:0][SLOT_W:0]     count_pop;      // popped packet leaves the window
  logic [DATA_VLS-1:0][LINKED_W-1:0] linked_stay;
  logic [DATA_VLS-1:0][LINKED_W-1:0] linked_pop;     // popped with a prefetch due
  logic [DATA_VLS-1:0][LINKED_W:0]   settled_stay;
  logic [DATA_VLS-1:0][LINKED_W:0]   settled_pop;

  always_comb begin
    for (int v = 0; v < DATA_VLS; v++) begin
      due_next[v] = linked[v] != '0 || link_now[v];
      count_stay[v] = (commit_hit[v] && direct[v]) ? count[v] + (SLOT_W+1)'(1) : count[v];
      count_pop[v] = due_next[v] ? count_stay[v]
                     : ((commit_hit[v] && direct[v]) ? count[v] : count[v] - (SLOT_W+1)'(1));
      linked_stay[v] = link_now[v] ? linked[v] + LINKED_W'(1) : linked[v];
      linked_pop[v] = !due_next[v] ? linked_stay[v]
                      : (link_now[v] ? linked[v] : linked[v] - LINKED_W'(1));
      settled_stay[v] = chain_sent[v] ? settled[v] + (LINKED_W+1)'(1) : settled[v];
      settled_pop[v] = !due_next[v] ? settled_stay[v]
                       : (chain_sent[v] ? settled[v] : settled[v] - (LINKED_W+1)'(1));
    end
  end

  // SLOT WRITES
  // A direct commit goes to slot head plus count, which is also the commit count
  // modulo DESC_SLOTS, so the tail pointer decodes it.
  logic [DATA_VLS-1:0][DESC_SLOTS-1:0] fill_commit;
  logic [DATA_VLS-1:0][DESC_SLOTS-1:0] fill_prefetch;
  logic [DATA_VLS-1:0][DESC_SLOTS-1:0] leave;
  logic [DATA_VLS-1:0][DESC_SLOTS-1:0] tail_write;
  always_comb begin
    for (int v = 0; v < DATA_VLS; v++) begin
      for (int k = 0; k < DESC_SLOTS; k++) begin
        fill_commit[v][k] = commit_hit[v] && direct[v] && tail_next[v] == SLOT_W'(k);
        fill_prefetch[v][k] = pf_rsp_valid && pf_rsp_tag == {VL_W'(v), SLOT_W'(k)};
        leave[v][k] = pop_hit[v] && head[v][k];
        tail_write[v][k] = commit_hit[v] && tail_next[v] == SLOT_W'(k);
      end
    end
  end

  // WINDOW AND LINK COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
      head <= {DATA_VLS{DESC_SLOTS'(1)}};
      head_slot <= '0;
      after_slot <= {DATA_VLS{SLOT_W'(1)}};
      upper <= '1;
      count <= '0;
      linked <= '0;
      due <= '0;
      settled <= '0;
      tail_next <= '0;
    end else begin
      for (int v = 0; v < DATA_VLS; v++) begin
        for (int k = 0; k < DESC_SLOTS; k++) begin
          if (fill_commit[v][k] || fill_prefetch[v][k]) begin
            filled[v][k] <= 1'b1;
          end else if (leave[v][k]) begin
            filled[v][k] <= 1'b0;
          end
          if (leave[v][k] && due_next[v]) begin
            due[v][k] <= 1'b1;
          end else if (pf_hit[v] && pf_pick[v][k]) begin
            due[v][k] <= 1'b0;
          end
        end
        if (pop_hit[v]) begin
          head[v] <= after[v];
          head_slot[v] <= after_slot[v];
          after_slot[v] <= after_slot[v] + SLOT_W'(1);
          upper[v] <= {upper[v][DESC_SLOTS-2:0], 1'b0} | {DESC_SLOTS{head[v][DESC_SLOTS-1]}};
        end
        count[v] <= ({(SLOT_W+1){pop_hit[v]}} & count_pop[v])
                    | ({(SLOT_W+1){!pop_hit[v]}} & count_stay[v]);
        linked[v] <= ({LINKED_W{pop_hit[v]}} & linked_pop[v])
                     | ({LINKED_W{!pop_hit[v]}} & linked_stay[v]);
        settled[v] <= ({(LINKED_W+1){pop_hit[v]}} & settled_pop[v])
                      | ({(LINKED_W+1){!pop_hit[v]}} & settled_stay[v]);
        if (commit_hit[v]) begin
          tail_next[v] <= tail_next[v] + SLOT_W'(1);
        end
      end
    end
  end

  // SLOT AND TAIL DATA
  for (genvar v = 0; v < DATA_VLS; v++) begin : g_vl
    for (genvar k = 0; k < DESC_SLOTS; k++) begin : g_slot
      logic              slot_clk;
      logic              tail_clk;
      logic [DESC_W-1:0] desc_q;
      logic [BLK_W-1:0]  block_q;

      ibuf_clock_gate u_slot_gate (
        .clk        (clk),
        .enable     (fill_commit[v][k] || fill_prefetch[v][k]),
        .test_enable(test_enable),
        .gclk       (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        desc_q <= fill_commit[v][k] ? commit_desc : pf_rsp_desc;
      end

      assign slot_desc[v][k] = desc_q;

      ibuf_clock_gate u_tail_gate (
        .clk        (clk),
        .enable     (tail_write[v][k]),
        .test_enable(test_enable),
        .gclk       (tail_clk)
      );

      always_ff @(posedge tail_clk) begin
        block_q <= commit_desc[DESC_W-1 -: BLK_W];
      end

      assign tail_block[v][k] = block_q;
    end
  end

  // HEAD REGISTERS
  // The arbiter reads the head flag and blocks of every VL at the start of its
  // cycle, so both are registered. The next value is prepared for the current head
  // and for the one after it, and the head request picks between them. The arbiter
  // takes both flags before the pick for its own eligibility register. Blocks are
  // counted before these selects to keep the adders off the request path.
  logic [DATA_VLS-1:0]      stay_valid;
  logic [DATA_VLS-1:0]      next_valid;
  logic [DATA_VLS-1:0][6:0] stay_blocks;
  logic [DATA_VLS-1:0][6:0] next_blocks;
  logic [6:0]               commit_blocks;
  logic [6:0]               prefetch_blocks;
  logic [DATA_VLS-1:0]      commit_stay;
  logic [DATA_VLS-1:0]      commit_next;
  logic [DATA_VLS-1:0]      prefetch_stay;
  logic [DATA_VLS-1:0]      prefetch_next;

  assign commit_blocks = blocks_of(commit_desc[OPORT_W +: BYTES_W]);
  assign prefetch_blocks = blocks_of(pf_rsp_desc[OPORT_W +: BYTES_W]);

  // A direct commit lands at the head plus count, so it fills the head slot of an
  // empty window and the slot after it when one packet waits. The counts decide
  // this, and a prefetch compares its tag with the binary head, which keeps the
  // slot decodes off the head flags.
  logic [DATA_VLS-1:0]      commit_empty;
  logic [DATA_VLS-1:0]      commit_single;

  always_comb begin
    for (int v = 0; v < DATA_VLS; v++) begin
      commit_empty[v] = commit_hit[v] && linked[v] == '0 && count[v] == '0;
      commit_single[v] = commit_hit[v] && linked[v] == '0 && count[v] == (SLOT_W+1)'(1);
      commit_stay[v] = commit_empty[v];
      commit_next[v] = commit_single[v];
      prefetch_stay[v] = pf_rsp_valid && pf_rsp_tag == {VL_W'(v), head_slot[v]};
      prefetch_next[v] = pf_rsp_valid && pf_rsp_tag == {VL_W'(v), after_slot[v]};
      stay_valid[v] = (filled[v] & head[v]) != '0 || commit_stay[v] || prefetch_stay[v];
      next_valid[v] = (filled[v] & after[v]) != '0 || commit_next[v] || prefetch_next[v];
      stay_blocks[v] = commit_stay[v] ? commit_blocks
                       : (prefetch_stay[v] ? prefetch_blocks
                          : blocks_of(head_desc[v][OPORT_W +: BYTES_W]));
      next_blocks[v] = commit_next[v] ? commit_blocks
                       : (prefetch_next[v] ? prefetch_blocks
                          : blocks_of(next_desc[v][OPORT_W +: BYTES_W]));
    end
  end

  assign head_stay = stay_valid;
  assign head_pop = next_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= '0;
    end else begin
      for (int v = 0; v < DATA_VLS; v++) begin
        head_valid[v] <= pop_hit[v] ? next_valid[v] : stay_valid[v];
      end
    end
    for (int v = 0; v < DATA_VLS; v++) begin
      head_blocks[v] <= pop_hit[v] ? next_blocks[v] : stay_blocks[v];
    end
  end

  // CHAIN QUEUE
  logic [CHAIN_DEPTH-1:0][CHAIN_ENTRY_W-1:0] chain_queue;
  logic [CHAIN_PTR_W-1:0]                    chain_write;
  logic [CHAIN_PTR_W-1:0]                    chain_read;
  logic [CHAIN_PTR_W:0]                      chain_used;
  logic [CHAIN_CREDIT_W-1:0]                 chain_credits;
  logic                                      chain_push;
  logic [CHAIN_ENTRY_W-1:0]                  chain_entry;

  assign chain_push = commit_valid && link_now[commit_vl];
  assign chain_entry = {commit_vl, tail_block[commit_vl][tail_next[commit_vl]], commit_desc};
  assign chain_send = chain_used != '0 && chain_credits != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_write <= '0;
      chain_read <= '0;
      chain_used <= '0;
      chain_credits <= CHAIN_CREDIT_W'(CHAIN_CREDITS);
      chain_valid <= 1'b0;
    end else begin
      if (chain_push) begin
        chain_write <= chain_write + CHAIN_PTR_W'(1);
      end
      if (chain_send) begin
        chain_read <= chain_read + CHAIN_PTR_W'(1);
      end
      chain_used <= chain_used + (CHAIN_PTR_W+1)'(chain_push) - (CHAIN_PTR_W+1)'(chain_send);
      chain_credits <= chain_credits - CHAIN_CREDIT_W'(chain_send) + CHAIN_CREDIT_W'(chain_credit);
      chain_valid <= chain_send;
    end
  end

  for (genvar i = 0; i < CHAIN_DEPTH; i++) begin : g_chain
    logic                     entry_clk;
    logic [CHAIN_ENTRY_W-1:0] entry_q;

    ibuf_clock_gate u_gate (
      .clk        (clk),
      .enable     (chain_push && chain_write == CHAIN_PTR_W'(i)),
      .test_enable(test_enable),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= chain_entry;
    end

    assign chain_queue[i] = entry_q;
  end

  logic chain_out_clk;

  ibuf_clock_gate u_chain_out_gate (
    .clk        (clk),
    .enable     (chain_send),
    .test_enable(test_enable),
    .gclk       (chain_out_clk)
  );

  always_ff @(posedge chain_out_clk) begin
    {chain_vl, chain_block, chain_desc} <= chain_queue[chain_read];
  end

  // PREFETCH READS
  // The VLs take turns through a mask of those after the last one served. The
  // grant is one-hot, and the block of each VL's oldest due slot is selected
  // alongside the search, so only an AND-OR select follows the grant.
  logic [PF_CREDIT_W-1:0]           pf_credits;
  logic [DATA_VLS-1:0]              pf_turn;      // VLs after the last one served
  logic [DATA_VLS-1:0][BLK_W-1:0]   pf_vl_block;
  logic [BLK_W-1:0]                 pf_send_block;
  logic [VL_W-1:0]                  pf_send_vl;
  logic [SLOT_W-1:0]                pf_send_slot;
  logic [DATA_VLS-1:0]              pf_after;

  always_comb begin
    logic [DATA_VLS-1:0] ready;
    logic [DATA_VLS-1:0] pick;
    logic                seen;
    ready = pf_credits != '0 ? pf_ready : '0;
    pick = (ready & pf_turn) != '0 ? ready & pf_turn : ready;
    seen = 1'b0;
    for (int v = 0; v < DATA_VLS; v++) begin
      pf_grant[v] = pick[v] && !seen;
      pf_after[v] = seen;
      seen = seen || pick[v];
      pf_vl_block[v] = '0;
      for (int k = 0; k < DESC_SLOTS; k++) begin
        pf_vl_block[v] = pf_vl_block[v] | (pf_pick[v][k] ? slot_desc[v][k][DESC_W-1 -: BLK_W] : '0);
      end
    end
    pf_send = ready != '0;
    pf_send_block = '0;
    pf_send_vl = '0;
    pf_send_slot = '0;
    for (int v = 0; v < DATA_VLS; v++) begin
      pf_send_block = pf_send_block | (pf_grant[v] ? pf_vl_block[v] : '0);
      pf_send_vl = pf_send_vl | (pf_grant[v] ? VL_W'(v) : '0);
      pf_send_slot = pf_send_slot | (pf_grant[v] ? pf_slot[v] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pf_credits <= PF_CREDIT_W'(PF_CREDITS);
      pf_turn <= '0;
      pf_valid <= 1'b0;
    end else begin
      pf_credits <= pf_credits - PF_CREDIT_W'(pf_send) + PF_CREDIT_W'(pf_credit);
      pf_valid <= pf_send;
      if (pf_send) begin
        pf_turn <= pf_after;
      end
    end
  end

  // The oldest due slot is the first one after the head. A due slot still holds the
  // descriptor of the packet that left it, whose link entry names the packet
  // DESC_SLOTS places behind.
  logic pf_out_clk;

  ibuf_clock_gate u_pf_out_gate (
    .clk        (clk),
    .enable     (pf_send),
    .test_enable(test_enable),
    .gclk       (pf_out_clk)
  );

  always_ff @(posedge pf_out_clk) begin
    pf_block <= pf_send_block;
    pf_tag <= {pf_send_vl, pf_send_slot};
  end

  // INVARIANTS
  logic [DATA_VLS-1:0]             head_filled;
  logic [DATA_VLS-1:0][SLOT_W-1:0] head_index;
  logic [DATA_VLS-1:0]             head_ok;
  logic [DATA_VLS-1:0]             commit_ok;

  always_comb begin
    for (int v = 0; v < DATA_VLS; v++) begin
      head_index[v] = '0;
      for (int k = 0; k < DESC_SLOTS; k++) begin
        head_index[v] = head_index[v] | (head[v][k] ? SLOT_W'(k) : '0);
      end
      head_filled[v] = (filled[v] & head[v]) != '0;
      head_ok[v] = head[v] != '0
                   && (head[v] & (head[v] - DESC_SLOTS'(1))) == '0
                   && upper[v] == ~(head[v] - DESC_SLOTS'(1));
      commit_ok[v] = !commit_hit[v] || !direct[v] || tail_next[v] == head_index[v] + count[v][SLOT_W-1:0];
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) head_valid == head_filled);

  for (genvar v = 0; v < DATA_VLS; v++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) commit_stay[v] == ((fill_commit[v] & head[v]) != '0));
    assert property (@(posedge clk) disable iff (!rst_n) commit_next[v] == ((fill_commit[v] & after[v]) != '0));
    assert property (@(posedge clk) disable iff (!rst_n) head_slot[v] == head_index[v]);
    assert property (@(posedge clk) disable iff (!rst_n) after_slot[v] == head_index[v] + SLOT_W'(1));
  end
  assert property (@(posedge clk) disable iff (!rst_n) head_ok == '1);
  assert property (@(posedge clk) disable iff (!rst_n) commit_ok == '1);
  assert property (@(posedge clk) disable iff (!rst_n) (pop & ~head_valid) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) (pop & (pop - DATA_VLS'(1))) == '0);
  assert property (@(posedge clk) disable iff (!rst_n)
                   !chain_push || chain_used < (CHAIN_PTR_W+1)'(CHAIN_DEPTH) || chain_send);
  assert property (@(posedge clk) disable iff (!rst_n)
                   !pf_rsp_valid || !filled[pf_rsp_tag[SLOT_W +: VL_W]][pf_rsp_tag[SLOT_W-1:0]]);

endmodule
