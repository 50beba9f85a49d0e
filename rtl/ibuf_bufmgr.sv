// Buffer manager: free lists, allocator, bank scheduler, link SRAMs and read walkers.
module ibuf_bufmgr
  import ibuf_pkg::*;
#(
  parameter int LINK_DEPTH = 6            // link write queue, at least 4
) (
  input  logic                      clk,
  input  logic                      rst_n,          // synchronized core reset
  input  logic                      test_enable,    // scan_en, for clock gates

  // PARTITIONS, AFTER THE TOP'S TRANSIT REGISTERS
  input  logic [PORTS-1:0]          alloc_req,
  input  logic [PORTS-1:0]          alloc_two,
  input  logic [PORTS-1:0]          alloc_first,
  output logic [PORTS-1:0]          alloc_gnt,      // decision register, edge d
  output logic [PORTS-1:0][BLK_W-1:0] alloc_block,

  input  logic [PORTS-1:0]          chain_valid,
  input  logic [PORTS-1:0][BLK_W-1:0] chain_block,
  input  logic [PORTS-1:0][VL_W-1:0] chain_vl,
  input  logic [PORTS-1:0][DESC_W-1:0] chain_desc,
  output logic [PORTS-1:0]          chain_credit,

  input  logic [PORTS-1:0]          pf_valid,
  input  logic [PORTS-1:0][BLK_W-1:0] pf_block,
  input  logic [PORTS-1:0][PF_TAG_W-1:0] pf_tag,
  output logic [PORTS-1:0]          pf_credit,
  output logic [PORTS-1:0]          pf_rsp_valid,
  output logic [PORTS-1:0][PF_TAG_W-1:0] pf_rsp_tag,
  output logic [PORTS-1:0][DESC_W-1:0] pf_rsp_desc,

  input  logic [PORTS-1:0]          wk_valid,
  input  logic [PORTS-1:0][BLK_W-1:0] wk_first,
  input  logic [PORTS-1:0][BYTES_W-1:0] wk_bytes,
  input  logic [PORTS-1:0][VL_W-1:0] wk_vl,
  input  logic [PORTS-1:0]          wk_drop,
  output logic [PORTS-1:0]          wk_taken,
  output logic [PORTS-1:0]          wk_drop_taken,
  output logic [PORTS-1:0]          fr_valid,       // edge d+1 for a last read decided at d
  output logic [PORTS-1:0][VL_W-1:0] fr_vl,

  // NORTH: READ-LINK CREDIT RETURNS, AFTER THE INPUT REGISTER
  input  logic [PORTS-1:0]          xbar_credit,

  // BANKS: READ COMMANDS, REGISTERED READ_CMD EDGES BEFORE THE SRAM EDGE
  output logic [BANKS-1:0]          bank_rd_valid,
  output logic [BANKS-1:0][7:0]     bank_rd_addr,   // {index, beat}
  output logic [BANKS-1:0][1:0]     bank_rd_port,

  // NORTH: FRAMING OF EACH READ BEAT, REGISTERED AT EDGE d + READ_LEAD - 2
  output logic [PORTS-1:0]          frame_valid,
  output logic [PORTS-1:0]          frame_sop,
  output logic [PORTS-1:0]          frame_eop,
  output logic [PORTS-1:0][4:0]     frame_end,

  // REGISTERS AND RESET
  output logic [11:0]               free_blocks,
  output logic                      init_done       // free lists built
);

  // RESET REGISTER
  // The synchronized reset is registered again inside each top unit, so the long net
  // from the synchronizer has one load here and a whole cycle. Every top unit leaves
  // reset one cycle after the synchronizer.
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  localparam int CHAIN_W = 34;
  localparam int PUSH_LANES = 2;
  localparam int QUEUE_LANES = 1 + PUSH_LANES;

  // CYCLE PHASE AND LIST BUILD
  logic [1:0]       turn;
  logic [7:0]       init_count;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      turn <= '0;
      init_count <= '0;
    end else begin
      turn <= turn + 2'd1;
      if (!init_done) begin
        init_count <= init_count + 8'd1;
      end
    end
  end

  assign init_done = init_count[7];

  // Each link bank has its own copy of the build flag, since its write port and the
  // chain takes follow it.
  logic [BANKS-1:0] building;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      building <= '1;
    end else begin
      building <= {BANKS{!init_done && init_count != 8'd127}};
    end
  end

  // ALLOCATOR
  logic [BANKS-1:0]                  pop;
  logic [BANKS-1:0]                  pop_ready;
  logic [BANKS-1:0][IDX_W-1:0]       head_index;
  logic [PORTS-1:0][BANKS-1:0]       write_one_ok;
  logic [PORTS-1:0][BANKS-1:0]       write_two_ok;
  logic [PORTS-1:0]                  write_valid;
  logic [PORTS-1:0][3:0]             write_bank;
  logic [PORTS-1:0]                  write_two;
  logic [BANKS-1:0]                  write_near;
  logic [PORTS-1:0]                  next_valid;
  logic [PORTS-1:0][BLK_W-1:0]       next_block;
  logic [PORTS-1:0][BLK_W-1:0]       next_value;
  logic [PORTS-1:0][BANKS-1:0]       next_select;
  logic [BANKS-1:0]                  next_bank;

  ibuf_allocator u_allocator (
    .clk(clk),
    .rst_n(rst_n_q),
    .turn(turn),
    .init_done(init_done),
    .alloc_req(alloc_req),
    .alloc_two(alloc_two),
    .alloc_first(alloc_first),
    .alloc_gnt(alloc_gnt),
    .alloc_block(alloc_block),
    .pop_ready(pop_ready),
    .head_index(head_index),
    .write_one_ok(write_one_ok),
    .write_two_ok(write_two_ok),
    .pop(pop),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_two(write_two),
    .write_near(write_near),
    .link_valid(next_valid),
    .link_block(next_block),
    .link_value(next_value),
    .link_select(next_select),
    .link_bank(next_bank)
  );

  // WALKERS
  logic [PORTS-1:0]                  read_request;
  logic [PORTS-1:0][BLK_W-1:0]       read_block;
  logic [PORTS-1:0]                  read_two;
  logic [PORTS-1:0]                  read_slot;
  logic [PORTS-1:0]                  read_link;
  logic [PORTS-1:0]                  read_win;
  logic [BANKS-1:0][BLK_W-1:0]       link_next;
  logic [BANKS-1:0]                  link_hit;
  logic [BANKS-1:0][BLK_W-1:0]       link_hit_value;
  logic [PORTS-1:0]                  push_valid;
  logic [PORTS-1:0][BLK_W-1:0]       push_block;
  logic [PORTS-1:0][BANKS-1:0]       push_bank;
  logic [PORTS-1:0]                  push_accept;

  for (genvar p = 0; p < PORTS; p++) begin : gen_walker
    ibuf_walker u_walker (
      .clk(clk),
      .rst_n(rst_n_q),
      .test_enable(test_enable),
      .wk_valid(wk_valid[p]),
      .wk_first(wk_first[p]),
      .wk_bytes(wk_bytes[p]),
      .wk_vl(wk_vl[p]),
      .wk_drop(wk_drop[p]),
      .wk_taken(wk_taken[p]),
      .wk_drop_taken(wk_drop_taken[p]),
      .fr_valid(fr_valid[p]),
      .fr_vl(fr_vl[p]),
      .xbar_credit(xbar_credit[p]),
      .read_request(read_request[p]),
      .read_block(read_block[p]),
      .read_two(read_two[p]),
      .read_slot(read_slot[p]),
      .read_link(read_link[p]),
      .read_win(read_win[p]),
      .link_next(link_next),
      .link_hit(link_hit),
      .link_hit_value(link_hit_value),
      .push_valid(push_valid[p]),
      .push_block(push_block[p]),
      .push_bank(push_bank[p]),
      .push_accept(push_accept[p]),
      .frame_valid(frame_valid[p]),
      .frame_sop(frame_sop[p]),
      .frame_eop(frame_eop[p]),
      .frame_end(frame_end[p])
    );
  end

  // SCHEDULER
  logic [BANKS-1:0]                  walker_link_valid;
  logic [BANKS-1:0][IDX_W-1:0]       walker_link_index;
  logic [BANKS-1:0]                  walker_link_busy;

  ibuf_scheduler u_scheduler (
    .clk(clk),
    .rst_n(rst_n_q),
    .turn(turn),
    .read_request(read_request),
    .read_block(read_block),
    .read_two(read_two),
    .read_slot(read_slot),
    .read_link(read_link),
    .read_win(read_win),
    .link_valid(walker_link_valid),
    .link_index(walker_link_index),
    .link_busy(walker_link_busy),
    .write_one_ok(write_one_ok),
    .write_two_ok(write_two_ok),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_two(write_two),
    .write_near(write_near),
    .bank_rd_valid(bank_rd_valid),
    .bank_rd_addr(bank_rd_addr),
    .bank_rd_port(bank_rd_port)
  );

  // CHAIN WRITE QUEUES
  logic [PORTS-1:0]                  chain_head_valid;
  logic [PORTS-1:0][BLK_W-1:0]       chain_head_block;
  logic [PORTS-1:0][BANKS-1:0]       chain_head_bank;
  logic [PORTS-1:0][CHAIN_W-1:0]     chain_head_value;
  logic [PORTS-1:0]                  chain_pop;
  logic [PORTS-1:0][CHAIN_CREDITS-1:0]            chain_entry_valid;
  logic [PORTS-1:0][CHAIN_CREDITS-1:0][BLK_W-1:0] chain_entry_block;

  for (genvar p = 0; p < PORTS; p++) begin : gen_chain
    ibuf_bufmgr_fifo #(
      .WIDTH(BLK_W + CHAIN_W),
      .DEPTH(CHAIN_CREDITS)
    ) u_fifo (
      .clk(clk),
      .rst_n(rst_n_q),
      .test_enable(test_enable),
      .push(chain_valid[p]),
      .push_data({chain_block[p], 1'b0, chain_vl[p], chain_desc[p][OPORT_W-1:0],
                  chain_desc[p][OPORT_W +: BYTES_W], chain_desc[p][OPORT_W + BYTES_W +: BLK_W]}),
      .pop(chain_pop[p]),
      .head_valid(chain_head_valid[p]),
      .head_data({chain_head_block[p], chain_head_value[p]}),
      .head_bank(chain_head_bank[p]),
      .entry_valid(chain_entry_valid[p]),
      .entry_block(chain_entry_block[p])
    );
  end

  // PREFETCH QUEUES
  // A prefetch waits while its own port still holds a chain write to the same entry.
  // The queue head moves into a head register, with a mask of the chain writes it
  // waits for, so the read-port arbiters see only registers. A spare register behind
  // the head takes the queue head whenever it is empty, so the queue pops from
  // registers alone and a take only selects what the head holds next.
  logic [PORTS-1:0]                  pf_head_valid;
  logic [PORTS-1:0][BLK_W-1:0]       pf_head_block;
  logic [PORTS-1:0][BANKS-1:0]       pf_head_bank;
  logic [PORTS-1:0][PF_TAG_W-1:0]    pf_head_tag;
  logic [PORTS-1:0][CHAIN_CREDITS-1:0] pf_head_wait;
  logic [PORTS-1:0]                  pf_ready;
  logic [PORTS-1:0]                  pf_pop;
  logic [PORTS-1:0]                  pf_issued;
  logic [PORTS-1:0][3:0]             pf_bank;
  logic [PORTS-1:0][PF_TAG_W-1:0]    pf_issued_tag;

  for (genvar p = 0; p < PORTS; p++) begin : gen_prefetch
    logic                             queue_valid;
    logic [BLK_W-1:0]                 queue_block;
    logic [BANKS-1:0]                 queue_bank;
    logic [BANKS-1:0]                 unused_head_bank;
    logic [PF_TAG_W-1:0]              queue_tag;
    logic                             fill;
    logic                             vacate;
    logic [CHAIN_CREDITS-1:0]         wait_new;
    logic [PF_CREDITS-1:0]            unused_entry_valid;
    logic [PF_CREDITS-1:0][BLK_W-1:0] unused_entry_block;

    // SPARE
    logic                             spare_valid;
    logic [BLK_W-1:0]                 spare_block;
    logic [BANKS-1:0]                 spare_bank;
    logic [PF_TAG_W-1:0]              spare_tag;
    logic [CHAIN_CREDITS-1:0]         spare_wait;

    ibuf_bufmgr_fifo #(
      .WIDTH(BLK_W + PF_TAG_W),
      .DEPTH(PF_CREDITS),
      .HEAD_BANK(1'b0)
    ) u_fifo (
      .clk(clk),
      .rst_n(rst_n_q),
      .test_enable(test_enable),
      .push(pf_valid[p]),
      .push_data({pf_block[p], pf_tag[p]}),
      .pop(fill),
      .head_valid(queue_valid),
      .head_data({queue_block, queue_tag}),
      .head_bank(unused_head_bank),
      .entry_valid(unused_entry_valid),
      .entry_block(unused_entry_block)
    );

    assign fill = queue_valid && !spare_valid;
    assign queue_bank = BANKS'(1) << queue_block[BLK_W-1:IDX_W];
    assign vacate = !pf_head_valid[p] || pf_pop[p];

    always_comb begin
      for (int k = 0; k < CHAIN_CREDITS; k++) begin
        wait_new[k] = chain_entry_valid[p][k] && chain_entry_block[p][k] == queue_block;
      end
      pf_ready[p] = pf_head_valid[p] && (pf_head_wait[p] & chain_entry_valid[p]) == '0;
    end

    // A chain slot that empties clears its wait bit for good.
    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        pf_head_valid[p] <= 1'b0;
        pf_head_wait[p] <= '0;
        spare_valid <= 1'b0;
        spare_wait <= '0;
      end else begin
        if (vacate) begin
          pf_head_valid[p] <= spare_valid || fill;
          pf_head_wait[p] <= spare_valid ? (spare_wait & chain_entry_valid[p]) : wait_new;
          spare_valid <= 1'b0;
        end else begin
          pf_head_wait[p] <= pf_head_wait[p] & chain_entry_valid[p];
          spare_valid <= spare_valid || fill;
        end
        spare_wait <= fill ? wait_new : (spare_wait & chain_entry_valid[p]);
      end
      if (vacate) begin
        pf_head_block[p] <= spare_valid ? spare_block : queue_block;
        pf_head_bank[p] <= spare_valid ? spare_bank : queue_bank;
        pf_head_tag[p] <= spare_valid ? spare_tag : queue_tag;
      end
      if (fill) begin
        spare_block <= queue_block;
        spare_bank <= queue_bank;
        spare_tag <= queue_tag;
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n_q) !spare_valid || pf_head_valid[p]);
  end

  // BANKS: FREE LISTS AND LINK SRAMS
  logic [BANKS-1:0][6:1]             queue_room;
  logic [BANKS-1:0][BLK_W-1:0]       read_free;
  logic [BANKS-1:0]                  free_end;
  logic [BANKS-1:0][CHAIN_W-1:0]     read_chain;
  logic [BANKS-1:0][PORTS-1:0]       bank_chain_take;
  logic [BANKS-1:0][PORTS-1:0]       bank_pf_take;
  logic [BANKS-1:0][PORTS-1:0]       bank_push;
  logic [BANKS-1:0]                  queue_busy;

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic [QUEUE_LANES-1:0]            enqueue_valid;
    logic [QUEUE_LANES-1:0]            enqueue_free;
    logic [QUEUE_LANES-1:0][IDX_W-1:0] enqueue_index;
    logic [QUEUE_LANES-1:0][BLK_W-1:0] enqueue_value;
    logic [PUSH_LANES-1:0]             list_link_valid;
    logic [PUSH_LANES-1:0][IDX_W-1:0]  list_link_index;
    logic [PUSH_LANES-1:0][BLK_W-1:0]  list_link_value;
    logic [PUSH_LANES-1:0]             lane_valid;
    logic [PUSH_LANES-1:0][IDX_W-1:0]  lane_index;
    logic [PORTS-1:0]                  chain_here;
    logic [PORTS-1:0][IDX_W-1:0]       chain_index;
    logic [PORTS-1:0]                  pf_here;
    logic [PORTS-1:0][IDX_W-1:0]       pf_index;
    logic                              refill_request;
    logic [IDX_W-1:0]                  refill_index;
    logic                              refill_take;
    logic                              refill_done;
    logic [1:0]                        push_lanes;
    logic                              push_here;
    logic                              room_one;
    logic                              room_two;

    // The allocator lets at most one next-block write into each bank per cycle. It is
    // queued a cycle after its grant and cannot wait, so one entry is kept free for it.
    // The free-link writes of the pushes wait one cycle in a register, because their
    // values follow the pop of the same cycle, and join the queue beside the next-block
    // write. A refill never reads the link of a block pushed in the cycle before, since a
    // pushed block sits in front of the cached tail or ends the list.
    logic [PUSH_LANES-1:0]             staged_valid;
    logic [PUSH_LANES-1:0][IDX_W-1:0]  staged_index;
    logic [PUSH_LANES-1:0][IDX_W-1:0]  staged_link;
    logic [1:0]                        entering;     // queue writes of this cycle

    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        staged_valid <= '0;
      end else begin
        staged_valid <= list_link_valid;
      end
      for (int l = 0; l < PUSH_LANES; l++) begin
        staged_index[l] <= list_link_index[l];
        staged_link[l] <= list_link_value[l][IDX_W-1:0];
      end
    end

    always_comb begin
      enqueue_valid[0] = next_bank[b];
      enqueue_free[0] = 1'b0;
      enqueue_index[0] = '0;
      enqueue_value[0] = '0;
      for (int p = 0; p < PORTS; p++) begin
        enqueue_index[0] = enqueue_index[0] | ({IDX_W{next_select[p][b]}} & next_block[p][IDX_W-1:0]);
        enqueue_value[0] = enqueue_value[0] | ({BLK_W{next_select[p][b]}} & next_value[p]);
        chain_here[p] = chain_head_valid[p] && chain_head_bank[p][b];
        chain_index[p] = chain_head_block[p][IDX_W-1:0];
        pf_here[p] = pf_ready[p] && pf_head_bank[p][b];
        pf_index[p] = pf_head_block[p][IDX_W-1:0];
      end
      // Room for one or two pushes beside the writes that enter the queue in this cycle,
      // from registers. Each push leaves one entry free for the next cycle's next-block
      // write. With at least four entries that is always enough, because the queue drains
      // one entry a cycle whenever it holds any, so a next-block write never waits.
      entering = {1'b0, enqueue_valid[0]} + {1'b0, staged_valid[0]} + {1'b0, staged_valid[1]};
      room_one = queue_room[b][3'd2 + {1'b0, entering}];
      room_two = queue_room[b][3'd3 + {1'b0, entering}];
      // Accepted pushes are a prefix of the ports that push here, each on its own lane.
      push_lanes = '0;
      lane_valid = '0;
      lane_index = '0;
      for (int p = 0; p < PORTS; p++) begin
        push_here = push_bank[p][b];
        bank_push[b][p] = push_here && ((push_lanes == 2'd0 && room_one) || (push_lanes == 2'd1 && room_two));
        for (int l = 0; l < PUSH_LANES; l++) begin
          if (bank_push[b][p] && push_lanes == 2'(l)) begin
            lane_valid[l] = 1'b1;
            lane_index[l] = push_block[p][IDX_W-1:0];
          end
        end
        push_lanes = push_lanes + {1'b0, push_here};
      end
    end

    assign enqueue_valid[QUEUE_LANES-1:1] = staged_valid;
    assign enqueue_free[QUEUE_LANES-1:1] = '1;
    for (genvar l = 0; l < PUSH_LANES; l++) begin : gen_staged
      assign enqueue_index[l + 1] = staged_index[l];
      assign enqueue_value[l + 1] = {4'(b), staged_link[l]};
    end

    assert property (@(posedge clk) disable iff (!rst_n_q) !staged_valid[1] || staged_valid[0]);

    ibuf_free_list #(
      .BANK(b),
      .LANES(PUSH_LANES)
    ) u_free_list (
      .clk(clk),
      .rst_n(rst_n_q),
      .pop(pop[b]),
      .push_valid(lane_valid),
      .push_index(lane_index),
      .head_index(head_index[b]),
      .pop_ready(pop_ready[b]),
      .link_valid(list_link_valid),
      .link_index(list_link_index),
      .link_value(list_link_value),
      .refill_request(refill_request),
      .refill_index(refill_index),
      .refill_take(refill_take),
      .refill_done(refill_done),
      .refill_value(read_free[b]),
      .refill_end(free_end[b])
    );

    ibuf_link_bank #(
      .BANK(b),
      .DEPTH(LINK_DEPTH),
      .LANES(QUEUE_LANES),
      .CHAIN_W(CHAIN_W)
    ) u_link_bank (
      .clk(clk),
      .rst_n(rst_n_q),
      .turn(turn),
      .init_valid(building[b]),
      .init_index(init_count[IDX_W-1:0]),
      .enqueue_valid(enqueue_valid),
      .enqueue_free(enqueue_free),
      .enqueue_index(enqueue_index),
      .enqueue_value(enqueue_value),
      .queue_room(queue_room[b]),
      .queue_busy(queue_busy[b]),
      .chain_valid(chain_here),
      .chain_index(chain_index),
      .chain_value(chain_head_value),
      .chain_take(bank_chain_take[b]),
      .walker_valid(walker_link_valid[b]),
      .walker_index(walker_link_index[b]),
      .walker_busy(walker_link_busy[b]),
      .prefetch_valid(pf_here),
      .prefetch_index(pf_index),
      .prefetch_take(bank_pf_take[b]),
      .refill_valid(refill_request),
      .refill_index(refill_index),
      .refill_take(refill_take),
      .read_next(link_next[b]),
      .next_hit(link_hit[b]),
      .next_hit_value(link_hit_value[b]),
      .read_free(read_free[b]),
      .free_end(free_end[b]),
      .read_chain(read_chain[b]),
      .refill_done(refill_done)
    );
  end

  // TAKES, CREDITS AND PREFETCH RESPONSES
  // Each head asks only its own bank, so its take is found here per port, in the same
  // rotating order as the link banks' arbiters, rather than gathered from all banks.
  logic [PORTS-1:0][PORTS-1:0] ahead;    // ahead[p][q]: port q goes before port p

  ibuf_rotation #(
    .PORTS(PORTS)
  ) u_rotation (
    .clk(clk),
    .rst_n(rst_n_q),
    .turn(turn),
    .ahead(ahead)
  );

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic chain_blocked;
      logic pf_blocked;
      chain_blocked = (chain_head_bank[p] & queue_busy) != '0;
      pf_blocked = (pf_head_bank[p] & walker_link_busy) != '0;
      for (int q = 0; q < PORTS; q++) begin
        chain_blocked = chain_blocked
                     || (ahead[p][q] && chain_head_valid[q] && (chain_head_bank[p] & chain_head_bank[q]) != '0);
        pf_blocked = pf_blocked || (ahead[p][q] && pf_ready[q] && (pf_head_bank[p] & pf_head_bank[q]) != '0);
      end
      chain_pop[p] = chain_head_valid[p] && !chain_blocked;
      pf_pop[p] = pf_ready[p] && !pf_blocked;
      push_accept[p] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        push_accept[p] = push_accept[p] || bank_push[b][p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!rst_n_q) begin
        chain_credit[p] <= 1'b0;
        pf_credit[p] <= 1'b0;
        pf_issued[p] <= 1'b0;
        pf_bank[p] <= '0;
        pf_issued_tag[p] <= '0;
        pf_rsp_valid[p] <= 1'b0;
        pf_rsp_tag[p] <= '0;
        pf_rsp_desc[p] <= '0;
      end else begin
        chain_credit[p] <= chain_pop[p];
        pf_credit[p] <= pf_pop[p];
        pf_issued[p] <= pf_pop[p];
        if (pf_pop[p]) begin
          pf_bank[p] <= pf_head_block[p][BLK_W-1:IDX_W];
          pf_issued_tag[p] <= pf_head_tag[p];
        end
        pf_rsp_valid[p] <= pf_issued[p];
        if (pf_issued[p]) begin
          pf_rsp_tag[p] <= pf_issued_tag[p];
          pf_rsp_desc[p] <= {read_chain[pf_bank[p]][BLK_W-1:0],
                             read_chain[pf_bank[p]][BLK_W +: BYTES_W],
                             read_chain[pf_bank[p]][BLK_W + BYTES_W +: OPORT_W]};
        end
      end
    end
  end

  // FREE BLOCK COUNT
  // The counts of one cycle and then their difference are registered before the 12-bit
  // add, so the register lags the lists by two cycles. Pops are counted from the
  // registered grants and so lag by one more.
  logic [2:0] popped;
  logic [2:0] pushed;
  logic [3:0] change;   // pushed minus popped, two's complement

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      popped <= '0;
      pushed <= '0;
      change <= '0;
      free_blocks <= 12'(BLOCKS);
    end else begin
      logic [2:0] pop_sum;
      logic [2:0] push_sum;
      pop_sum = '0;
      push_sum = '0;
      for (int p = 0; p < PORTS; p++) begin
        pop_sum = pop_sum + {2'd0, alloc_gnt[p]};
        push_sum = push_sum + {2'd0, push_accept[p]};
      end
      popped <= pop_sum;
      pushed <= push_sum;
      change <= {1'b0, pushed} - {1'b0, popped};
      free_blocks <= free_blocks + {{8{change[3]}}, change};
    end
  end

  // INVARIANTS
  function automatic logic [PORTS-1:0] ahead_of(input int p, input logic [1:0] start);
    logic [PORTS-1:0] order;
    for (int q = 0; q < PORTS; q++) begin
      order[q] = ((q - int'(start) + PORTS) % PORTS) < ((p - int'(start) + PORTS) % PORTS);
    end
    return order;
  endfunction

  assert property (@(posedge clk) disable iff (!rst_n_q) building == {BANKS{!init_done}});

  for (genvar p = 0; p < PORTS; p++) begin : gen_check
    logic chain_taken;
    logic pf_taken;
    always_comb begin
      chain_taken = 1'b0;
      pf_taken = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        chain_taken = chain_taken || bank_chain_take[b][p];
        pf_taken = pf_taken || bank_pf_take[b][p];
      end
    end
    assert property (@(posedge clk) disable iff (!rst_n_q) chain_pop[p] == chain_taken && pf_pop[p] == pf_taken);
    assert property (@(posedge clk) disable iff (!rst_n_q) ahead[p] == ahead_of(p, turn));
    assert property (@(posedge clk) disable iff (!rst_n_q)
      next_select[p] == ({BANKS{next_valid[p]}} & (BANKS'(1) << next_block[p][BLK_W-1:IDX_W])));
    assert property (@(posedge clk) disable iff (!rst_n_q)
      !pf_head_valid[p] || pf_head_bank[p] == BANKS'(1) << pf_head_block[p][BLK_W-1:IDX_W]);
    assert property (@(posedge clk) disable iff (!rst_n_q)
      push_bank[p] == ({BANKS{push_valid[p]}} & (BANKS'(1) << push_block[p][BLK_W-1:IDX_W])));
  end

endmodule
