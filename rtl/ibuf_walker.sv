// Read walker of one port: descriptor queue, block walk, framing and free delay lines.
module ibuf_walker
  import ibuf_pkg::*;
#(
  parameter int HOLD_DEPTH = 10
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,

  // DESCRIPTORS AND FREES
  input  logic                        wk_valid,
  input  logic [BLK_W-1:0]            wk_first,
  input  logic [BYTES_W-1:0]          wk_bytes,
  input  logic [VL_W-1:0]             wk_vl,
  input  logic                        wk_drop,
  output logic                        wk_taken,
  output logic                        wk_drop_taken,
  output logic                        fr_valid,
  output logic [VL_W-1:0]             fr_vl,
  input  logic                        xbar_credit,

  // SCHEDULER
  output logic                        read_request,
  output logic [BLK_W-1:0]            read_block,
  output logic                        read_two,
  output logic                        read_slot,
  output logic                        read_link,
  input  logic                        read_win,
  input  logic [BANKS-1:0][BLK_W-1:0] link_next,     // macro output of each bank
  input  logic [BANKS-1:0]            link_hit,      // the bank's write queue answers instead
  input  logic [BANKS-1:0][BLK_W-1:0] link_hit_value,

  // FREE-LIST PUSH
  output logic                        push_valid,
  output logic [BLK_W-1:0]            push_block,
  output logic [BANKS-1:0]            push_bank,     // one-hot bank of a valid push
  input  logic                        push_accept,

  // FRAMING
  output logic                        frame_valid,
  output logic                        frame_sop,
  output logic                        frame_eop,
  output logic [4:0]                  frame_end
);

  localparam int FRAME_STAGES = READ_LEAD - 2;
  localparam int ENTRY_W = BLK_W + 7 + 1 + 5 + VL_W;
  localparam int DROP_ENTRY_W = BLK_W + 7 + VL_W;
  localparam int HOLD_SLOTS = HOLD_DEPTH - 1;
  localparam int QUEUE_PTR_W = $clog2(WALK_QUEUE);
  localparam int QUEUE_COUNT_W = $clog2(WALK_QUEUE + 2);
  localparam int DROP_PTR_W = $clog2(WALK_DISCARDS);
  localparam int DROP_COUNT_W = $clog2(WALK_DISCARDS + 2);

  // DESCRIPTOR QUEUE
  logic [ENTRY_W-1:0] queue_entry [WALK_QUEUE];
  logic [QUEUE_PTR_W-1:0]   queue_read;
  logic [QUEUE_PTR_W-1:0]   read_after;    // queue_read plus one, wrapped
  logic [QUEUE_PTR_W-1:0]   queue_write;
  logic [QUEUE_COUNT_W-1:0] queue_count;
  logic [ENTRY_W-1:0] incoming;
  logic [ENTRY_W-1:0] head;
  logic [BYTES_W-1:0] bytes_less_one;
  logic               packet_in;

  // HEAD OF THE QUEUE, COPIED EVERY CYCLE
  logic               fresh;         // the packet was loaded at the last edge
  logic               fresh_pointer; // copy of fresh for the pointer select
  logic               head_copy_two; // the copied head reads two beats first
  logic [ENTRY_W-1:0] head_copy;
  logic               head_copy_last;

  // PACKET IN PROGRESS
  logic               active;
  logic               link_wait;
  logic [BLK_W-1:0]   pointer;
  logic [BLK_W-1:0]   held_pointer;
  logic               from_link;
  logic [BANKS-1:0]   link_select;   // one-hot bank of the link read in flight
  logic [BLK_W-1:0]   link_pointer;
  logic               link_forwarded;
  logic [BLK_W-1:0]   link_forward;
  logic [6:0]         remaining;
  logic               last;
  logic               first_block;
  logic               last_two;
  logic [4:0]         packet_end;
  logic [VL_W-1:0]    packet_vl;
  logic [5:0]         credit;

  // DISCARD QUEUE
  logic [DROP_ENTRY_W-1:0] drop_entry [WALK_DISCARDS];
  logic [DROP_PTR_W-1:0]   drop_read;
  logic [DROP_PTR_W-1:0]   drop_after;    // drop_read plus one, wrapped
  logic [DROP_PTR_W-1:0]   drop_write;
  logic [DROP_COUNT_W-1:0] drop_count;
  logic                    drop_any;
  logic                    drop_many;
  logic                    drop_in;
  logic [DROP_ENTRY_W-1:0] drop_head;
  logic [DROP_ENTRY_W-1:0] drop_copy;
  logic                    drop_copy_last;

  // DISCARD IN PROGRESS
  logic                    drop_fresh;    // the discard was loaded at the last edge
  logic                    drop_active;
  logic                    drop_wait;     // its link read is in flight
  logic                    drop_from_link;
  logic [BLK_W-1:0]        drop_held;
  logic [BLK_W-1:0]        drop_pointer;
  logic [6:0]              drop_remaining;
  logic                    drop_last;
  logic [VL_W-1:0]         drop_vl;
  logic                    drop_now_last;
  logic [VL_W-1:0]         drop_now_vl;
  logic                    drop_ready;
  logic                    drop_busy;     // a discard is queued or walked
  logic                    drop_turn;     // the discard walk asks the scheduler
  logic                    drop_go;
  logic                    drop_finish;
  logic                    drop_load;

  // OWNER OF THE SCHEDULER REQUEST
  logic               drop_own;      // drop_active and not drop_wait
  logic               walk_ready;    // the owning walk has a block to place
  logic               issue_fresh;   // granted walk, packet loaded at the last edge
  logic               issue_later;   // granted walk, later blocks
  logic               drop_issue_fresh;
  logic               drop_issue_later;
  logic               take_pointer;  // read_block is link_pointer
  logic               take_forward;  // read_block is link_forward
  logic               take_asked;    // read_block is ask_block
  logic               take_link_next;
  logic [BLK_W-1:0]   ask_block;     // block asked next when it is not the link data
  logic [BLK_W-1:0]   granted_idle;
  logic [BLK_W-1:0]   granted_after;
  logic [BLK_W-1:0]   ask_if_idle;
  logic [BLK_W-1:0]   ask_if_win;
  logic               drop_active_next;
  logic               drop_wait_next;
  logic               drop_own_next;
  logic               active_next;
  logic               link_wait_next;
  logic               drop_any_next;

  // SECOND BEAT OF THE LAST PLACED BLOCK
  logic               second_pending;
  logic [BLK_W-1:0]   second_block;
  logic               second_eop;
  logic [4:0]         second_end;
  logic [VL_W-1:0]    second_vl;

  // DELAY LINES
  logic [7:0]         frame_line [FRAME_STAGES];
  logic               free_valid [FREE_DELAY - 1];
  logic [BLK_W-1:0]   free_block [FREE_DELAY - 1];
  logic [VL_W-1:0]    free_vl;

  // PUSH OFFER AND HOLD QUEUE
  logic [BLK_W-1:0]   hold_block [HOLD_SLOTS];
  logic [3:0]         hold_read;
  logic [3:0]         hold_write;
  logic [3:0]         hold_count;
  logic               hold_any;      // hold_count is not zero
  logic               offer_held;    // the offer was refused or came from the hold queue
  logic               offer_free;
  logic [BLK_W-1:0]   offer_next;
  logic               arrive_valid;
  logic [BLK_W-1:0]   arrive_block;
  logic               store;
  logic               take;
  logic [3:0]         count_if_free;
  logic [3:0]         count_if_held;
  logic [3:0]         count_next;

  logic               queue_any;     // queue_count is not zero
  logic               queue_many;    // queue_count is two or more
  logic               queue_ready;   // an entry is left beside the one loaded last
  logic               spend;
  logic               can_issue;
  logic [6:0]         now_remaining;
  logic               now_last;
  logic               now_first_block;
  logic               now_last_two;
  logic [4:0]         now_packet_end;
  logic [VL_W-1:0]    now_packet_vl;
  logic [5:0]         credit_up;
  logic [5:0]         credit_down;
  logic [BLK_W-1:0]   link_pointer_next;
  logic [BLK_W-1:0]   link_forward_next;
  logic               link_forwarded_next;
  logic               go;
  logic               finish;
  logic               load;
  logic               free_now;
  logic               free_any;
  logic [BLK_W-1:0]   free_which;
  logic [VL_W-1:0]    free_which_vl;
  logic [7:0]         frame_now;
  logic               hold_empty;    // no refused push waits in the offer or hold queue
  logic               credit_left;   // credit is not zero

  assign bytes_less_one = wk_bytes - 13'd1;
  assign packet_in = wk_valid && !wk_drop;
  assign drop_in = wk_valid && wk_drop;
  assign incoming = {wk_vl, bytes_less_one[4:0], bytes_less_one[5], bytes_less_one[12:6] + 7'd1, wk_first};
  // The entry loaded at the last edge leaves the queue in the cycle after, so the
  // head then lies one entry further on.
  assign head = queue_entry[fresh ? read_after : queue_read];
  assign queue_ready = fresh ? queue_many : queue_any;

  // NEXT-BLOCK RETURN
  // The macro output passes only an AND and the OR tree of the bank select into
  // link_pointer. The queue forward, selected by the same bank select, and the hold
  // of the pointer are chosen a cycle later.
  always_comb begin
    link_pointer_next = '0;
    for (int b = 0; b < BANKS; b++) begin
      link_pointer_next = link_pointer_next | ({BLK_W{link_select[b]}} & link_next[b]);
    end
    link_forwarded_next = (link_wait || drop_wait) && (link_select & link_hit) != '0;
    link_forward_next = '0;
    for (int b = 0; b < BANKS; b++) begin
      link_forward_next = link_forward_next | ({BLK_W{link_select[b]}} & link_hit_value[b]);
    end
  end

  // PACKET FIELDS OF THIS CYCLE
  // A packet is loaded by taking the copied queue head in the cycle after the load,
  // so the issue decision reaches only a few registers and none of the packet fields.
  always_comb begin
    pointer = held_pointer;
    if (fresh_pointer) begin
      pointer = head_copy[BLK_W-1:0];
    end else if (from_link) begin
      pointer = link_forwarded ? link_forward : link_pointer;
    end
    now_remaining = fresh ? head_copy[BLK_W +: 7] : remaining;
    now_last = fresh ? head_copy_last : last;
    now_first_block = fresh || first_block;
    now_last_two = fresh ? head_copy[BLK_W + 7] : last_two;
    now_packet_end = fresh ? head_copy[BLK_W + 8 +: 5] : packet_end;
    now_packet_vl = fresh ? head_copy[BLK_W + 13 +: VL_W] : packet_vl;
  end

  // DISCARD FIELDS OF THIS CYCLE
  always_comb begin
    drop_pointer = drop_held;
    if (drop_fresh) begin
      drop_pointer = drop_copy[BLK_W-1:0];
    end else if (drop_from_link) begin
      drop_pointer = link_forwarded ? link_forward : link_pointer;
    end
    drop_now_last = drop_fresh ? drop_copy_last : drop_last;
    drop_now_vl = drop_fresh ? drop_copy[BLK_W + 7 +: VL_W] : drop_vl;
  end

  // ASKED BLOCK
  // The walk that asks in the next cycle and its block are decided a cycle ahead, so
  // read_block is one AND-OR of registers: the two link data registers and ask_block,
  // which holds the asking walk's block whenever it is not the link data. The grant
  // only selects between two values of ask_block, each formed from registers.
  assign read_block = ({BLK_W{take_pointer}} & link_pointer)
                    | ({BLK_W{take_forward}} & link_forward)
                    | ({BLK_W{take_asked}} & ask_block);

  always_comb begin
    granted_idle = (queue_ready && !active) ? head[BLK_W-1:0] : pointer;
    granted_after = (queue_ready && (!active || now_last)) ? head[BLK_W-1:0] : pointer;
    ask_if_idle = granted_idle;
    if (drop_ready || drop_active) begin
      ask_if_idle = (drop_ready && !drop_active) ? drop_head[BLK_W-1:0] : drop_pointer;
    end
    ask_if_win = granted_after;
    if (drop_own) begin
      ask_if_win = (drop_ready && drop_now_last) ? drop_head[BLK_W-1:0] : granted_idle;
    end
  end

  // A granted walk's link data returns one cycle after its issue, while no discard is
  // walked, and a discard loaded in that cycle asks first.
  assign take_link_next = drop_wait || (link_wait && !drop_ready);

  // ISSUE
  // The scheduler only lets a walker win that asks, so its grant is the issue. The granted
  // walk places nothing while a discard is queued or walked, because it can wait without
  // bound for read-link credit and the receive side cannot wait. A discard places no bank
  // read and needs no credit.
  assign credit_up = credit + 6'd1;
  assign credit_down = credit - 6'd1;
  assign drop_busy = drop_active || drop_any;
  assign drop_turn = drop_own && !second_pending && hold_empty;
  assign can_issue = walk_ready && !drop_own && !second_pending && hold_empty && credit_left;
  assign read_request = walk_ready && !second_pending && hold_empty && (drop_own || credit_left);
  assign read_two = (issue_fresh && head_copy_two) || (issue_later && (!last || last_two));
  assign read_slot = !drop_own;
  assign read_link = (issue_fresh && !head_copy_last) || (issue_later && !last)
                  || (drop_issue_fresh && !drop_copy_last) || (drop_issue_later && !drop_last);
  assign go = read_win && !drop_own;
  assign finish = go && now_last;
  assign spend = go;
  assign load = queue_ready && (!active || finish);
  assign drop_go = read_win && drop_own;
  assign drop_finish = drop_go && drop_now_last;
  assign drop_load = drop_ready && (!drop_active || drop_finish);

  // OWNER OF THE NEXT CYCLE
  assign drop_active_next = drop_ready || (drop_active && !drop_finish);
  assign drop_wait_next = drop_go && !drop_now_last;
  assign drop_own_next = drop_active_next && !drop_wait_next;
  assign active_next = queue_ready || (active && !finish);
  assign link_wait_next = go && !now_last;
  assign drop_any_next = (drop_in && !drop_fresh) || (drop_any && !(drop_fresh && !drop_in && drop_count == DROP_COUNT_W'(1)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_own <= 1'b0;
      walk_ready <= 1'b0;
      issue_fresh <= 1'b0;
      issue_later <= 1'b1;
      drop_issue_fresh <= 1'b0;
      drop_issue_later <= 1'b0;
      take_pointer <= 1'b0;
      take_forward <= 1'b0;
      take_asked <= 1'b1;
      ask_block <= '0;
    end else begin
      drop_own <= drop_own_next;
      walk_ready <= drop_own_next || (active_next && !link_wait_next && !drop_active_next && !drop_any_next);
      issue_fresh <= !drop_own_next && load;
      issue_later <= !drop_own_next && !load;
      drop_issue_fresh <= drop_own_next && drop_load;
      drop_issue_later <= drop_own_next && !drop_load;
      take_pointer <= take_link_next && !link_forwarded_next;
      take_forward <= take_link_next && link_forwarded_next;
      take_asked <= !take_link_next;
      ask_block <= read_win ? ask_if_win : ask_if_idle;
    end
  end

  // FREES AND FRAMES OF THIS CYCLE
  // A second beat never waits beside an issue, so it can be selected first.
  always_comb begin
    free_now = (go && !read_two) || drop_go;
    free_any = free_now || second_pending;
    free_which = second_pending ? second_block : read_block;
    free_which_vl = second_pending ? second_vl : (drop_own ? drop_now_vl : now_packet_vl);
    frame_now = '0;
    if (second_pending) begin
      frame_now = {1'b1, 1'b0, second_eop, second_eop ? second_end : 5'd0};
    end else if (go) begin
      frame_now = {1'b1, now_first_block, now_last && !now_last_two, (now_last && !now_last_two) ? now_packet_end : 5'd0};
    end
  end

  // QUEUE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= '0;
      read_after <= QUEUE_PTR_W'(1);
      queue_write <= '0;
      queue_count <= '0;
      queue_any <= 1'b0;
      queue_many <= 1'b0;
      wk_taken <= 1'b0;
    end else begin
      if (packet_in) begin
        queue_write <= (queue_write == QUEUE_PTR_W'(WALK_QUEUE - 1)) ? '0 : queue_write + QUEUE_PTR_W'(1);
      end
      if (fresh) begin
        queue_read <= read_after;
        read_after <= (read_after == QUEUE_PTR_W'(WALK_QUEUE - 1)) ? '0 : read_after + QUEUE_PTR_W'(1);
      end
      if (packet_in && !fresh) begin
        queue_count <= queue_count + QUEUE_COUNT_W'(1);
        queue_any <= 1'b1;
        queue_many <= (queue_count != '0);
      end else if (!packet_in && fresh) begin
        queue_count <= queue_count - QUEUE_COUNT_W'(1);
        queue_any <= (queue_count != QUEUE_COUNT_W'(1));
        queue_many <= (queue_count > QUEUE_COUNT_W'(2));
      end
      wk_taken <= load;
    end
    head_copy <= head;
    head_copy_last <= (head[BLK_W +: 7] == 7'd1);
    head_copy_two <= (head[BLK_W +: 7] != 7'd1) || head[BLK_W + 7];
  end

  // Each queue entry is written once per descriptor, so it sits behind its own clock gate.
  for (genvar k = 0; k < WALK_QUEUE; k++) begin : gen_entry
    logic               entry_clock;
    logic [ENTRY_W-1:0] stored;

    ibuf_clock_gate u_gate (
      .clk(clk),
      .enable(packet_in && queue_write == QUEUE_PTR_W'(k)),
      .test_enable(test_enable),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= incoming;
    end

    assign queue_entry[k] = stored;
  end

  // DISCARD QUEUE
  // Loaded like the granted queue, from a copy of the head in the cycle after the load.
  assign drop_head = drop_entry[drop_fresh ? drop_after : drop_read];
  assign drop_ready = drop_fresh ? drop_many : drop_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_read <= '0;
      drop_after <= DROP_PTR_W'(1);
      drop_write <= '0;
      drop_count <= '0;
      drop_any <= 1'b0;
      drop_many <= 1'b0;
      wk_drop_taken <= 1'b0;
    end else begin
      if (drop_in) begin
        drop_write <= (drop_write == DROP_PTR_W'(WALK_DISCARDS - 1)) ? '0 : drop_write + DROP_PTR_W'(1);
      end
      if (drop_fresh) begin
        drop_read <= drop_after;
        drop_after <= (drop_after == DROP_PTR_W'(WALK_DISCARDS - 1)) ? '0 : drop_after + DROP_PTR_W'(1);
      end
      if (drop_in && !drop_fresh) begin
        drop_count <= drop_count + DROP_COUNT_W'(1);
        drop_any <= 1'b1;
        drop_many <= (drop_count != '0);
      end else if (!drop_in && drop_fresh) begin
        drop_count <= drop_count - DROP_COUNT_W'(1);
        drop_any <= (drop_count != DROP_COUNT_W'(1));
        drop_many <= (drop_count > DROP_COUNT_W'(2));
      end
      wk_drop_taken <= drop_load;
    end
    drop_copy <= drop_head;
    drop_copy_last <= (drop_head[BLK_W +: 7] == 7'd1);
  end

  for (genvar k = 0; k < WALK_DISCARDS; k++) begin : gen_drop_entry
    logic                    entry_clock;
    logic [DROP_ENTRY_W-1:0] stored;

    ibuf_clock_gate u_gate (
      .clk(clk),
      .enable(drop_in && drop_write == DROP_PTR_W'(k)),
      .test_enable(test_enable),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= {wk_vl, wk_bytes[12:6], wk_first};
    end

    assign drop_entry[k] = stored;
  end

  // DISCARD WALK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_fresh <= 1'b0;
      drop_active <= 1'b0;
      drop_wait <= 1'b0;
      drop_from_link <= 1'b0;
      drop_held <= '0;
      drop_remaining <= '0;
      drop_last <= 1'b0;
      drop_vl <= '0;
    end else begin
      drop_fresh <= drop_load;
      drop_active <= drop_active_next;
      drop_wait <= drop_wait_next;
      drop_from_link <= drop_wait;
      drop_held <= drop_pointer;
      drop_vl <= drop_now_vl;
      if (drop_wait) begin
        drop_remaining <= drop_remaining - 7'd1;
        drop_last <= (drop_remaining == 7'd2);
      end else begin
        drop_remaining <= drop_fresh ? drop_copy[BLK_W +: 7] : drop_remaining;
        drop_last <= drop_now_last;
      end
    end
  end

  // WALK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      fresh <= 1'b0;
      fresh_pointer <= 1'b0;
      link_wait <= 1'b0;
      from_link <= 1'b0;
      link_select <= BANKS'(1);
      link_pointer <= '0;
      link_forward <= '0;
      link_forwarded <= 1'b0;
      held_pointer <= '0;
      remaining <= '0;
      last <= 1'b0;
      first_block <= 1'b0;
      last_two <= 1'b0;
      packet_end <= '0;
      packet_vl <= '0;
      credit <= 6'(XBAR_CREDITS);
      credit_left <= 1'b1;
      second_pending <= 1'b0;
      second_block <= '0;
      second_eop <= 1'b0;
      second_end <= '0;
      second_vl <= '0;
    end else begin
      // Both outcomes are formed from registers, so the issue decision only selects.
      if (spend) begin
        credit <= xbar_credit ? credit : credit_down;
        credit_left <= xbar_credit || (credit != 6'd1);
      end else begin
        credit <= xbar_credit ? credit_up : credit;
        credit_left <= xbar_credit || credit_left;
      end

      // The second beat's fields are copied in every cycle and used only after an issue.
      second_pending <= go && read_two;
      second_block <= pointer;
      second_eop <= now_last;
      second_end <= now_packet_end;
      second_vl <= now_packet_vl;

      // The link data returns in the cycle after the read, and the bank select of the
      // pointer is kept in every cycle for it.
      link_pointer <= link_pointer_next;
      link_forward <= link_forward_next;
      link_forwarded <= link_forwarded_next;
      from_link <= link_wait;
      held_pointer <= pointer;
      link_select <= BANKS'(1) << read_block[BLK_W-1:IDX_W];
      link_wait <= link_wait_next;

      // The block count moves on in the link-wait cycle after the issue, where nothing
      // reads it.
      last_two <= now_last_two;
      packet_end <= now_packet_end;
      packet_vl <= now_packet_vl;
      if (link_wait) begin
        remaining <= remaining - 7'd1;
        last <= (remaining == 7'd2);
        first_block <= 1'b0;
      end else begin
        remaining <= now_remaining;
        last <= now_last;
        first_block <= now_first_block;
      end

      fresh <= load;
      fresh_pointer <= load;
      active <= active_next;
    end
  end

  // FRAMING DELAY LINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < FRAME_STAGES; k++) begin
        frame_line[k] <= '0;
      end
      frame_valid <= 1'b0;
      frame_sop <= 1'b0;
      frame_eop <= 1'b0;
      frame_end <= '0;
    end else begin
      frame_line[0] <= frame_now;
      for (int k = 1; k < FRAME_STAGES; k++) begin
        frame_line[k] <= frame_line[k - 1];
      end
      {frame_valid, frame_sop, frame_eop, frame_end} <= frame_line[FRAME_STAGES - 1];
    end
  end

  // FREE DELAY LINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < FREE_DELAY - 1; k++) begin
        free_valid[k] <= 1'b0;
      end
      fr_valid <= 1'b0;
      fr_vl <= '0;
    end else begin
      free_valid[0] <= free_any;
      for (int k = 1; k < FREE_DELAY - 1; k++) begin
        free_valid[k] <= free_valid[k - 1];
      end
      fr_valid <= free_valid[0];
      fr_vl <= free_valid[0] ? free_vl : '0;
    end
    free_block[0] <= free_which;
    free_vl <= free_which_vl;
    for (int k = 1; k < FREE_DELAY - 1; k++) begin
      free_block[k] <= free_block[k - 1];
    end
  end

  // PUSH OFFER AND HOLD
  // The offer register is the last stage of the free delay line, so the free-list
  // decode starts from a register. A refused push stays in the offer, later frees
  // queue behind it in the hold queue, and the walker stops placing blocks until
  // both are clear, as if the offer were the head of the hold queue.
  assign arrive_valid = free_valid[FREE_DELAY - 2];
  assign arrive_block = free_block[FREE_DELAY - 2];
  assign offer_free = !push_valid || push_accept;
  assign offer_next = hold_any ? hold_block[hold_read] : arrive_block;
  assign take = offer_free && hold_any;
  assign store = arrive_valid && !(offer_free && !hold_any);

  // Both counts are formed from registers, so the accept only selects.
  assign count_if_free = hold_any ? hold_count - 4'd1 + {3'd0, arrive_valid} : 4'd0;
  assign count_if_held = hold_count + {3'd0, arrive_valid};
  assign count_next = offer_free ? count_if_free : count_if_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
      push_bank <= '0;
      hold_read <= '0;
      hold_write <= '0;
      hold_count <= '0;
      hold_any <= 1'b0;
      offer_held <= 1'b0;
      hold_empty <= 1'b1;
    end else begin
      if (offer_free) begin
        push_valid <= hold_any || arrive_valid;
        push_bank <= (hold_any || arrive_valid) ? BANKS'(1) << offer_next[BLK_W-1:IDX_W] : '0;
      end
      if (take) begin
        hold_read <= (hold_read == 4'(HOLD_SLOTS - 1)) ? 4'd0 : hold_read + 4'd1;
      end
      if (store) begin
        hold_write <= (hold_write == 4'(HOLD_SLOTS - 1)) ? 4'd0 : hold_write + 4'd1;
      end
      hold_count <= count_next;
      hold_any <= offer_free ? (count_if_free != 4'd0) : (count_if_held != 4'd0);
      offer_held <= !offer_free || hold_any;
      hold_empty <= offer_free && !hold_any;
    end
    if (offer_free) begin
      push_block <= offer_next;
    end
    if (store) begin
      hold_block[hold_write] <= arrive_block;
    end
  end

  // INVARIANTS
  assert property (@(posedge clk) disable iff (!rst_n) !(packet_in && queue_count == QUEUE_COUNT_W'(WALK_QUEUE) && !fresh && !load));
  assert property (@(posedge clk) disable iff (!rst_n) !(drop_in && drop_count == DROP_COUNT_W'(WALK_DISCARDS) && !drop_fresh && !drop_load));
  assert property (@(posedge clk) disable iff (!rst_n) drop_count <= DROP_COUNT_W'(WALK_DISCARDS + 1));
  assert property (@(posedge clk) disable iff (!rst_n) drop_any == (drop_count != '0));
  assert property (@(posedge clk) disable iff (!rst_n) drop_many == (drop_count > DROP_COUNT_W'(1)));
  assert property (@(posedge clk) disable iff (!rst_n) !(can_issue && drop_turn));
  assert property (@(posedge clk) disable iff (!rst_n) !(link_wait && drop_wait));
  assert property (@(posedge clk) disable iff (!rst_n) !(drop_fresh && (drop_from_link || drop_wait)));
  assert property (@(posedge clk) disable iff (!rst_n) queue_count <= QUEUE_COUNT_W'(WALK_QUEUE + 1));
  assert property (@(posedge clk) disable iff (!rst_n) hold_count + {3'd0, offer_held} <= 4'(HOLD_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) !((go || drop_go) && second_pending));
  assert property (@(posedge clk) disable iff (!rst_n) !read_win || can_issue || drop_turn);
  assert property (@(posedge clk) disable iff (!rst_n) !(fresh && (from_link || link_wait)));
  assert property (@(posedge clk) disable iff (!rst_n) fresh_pointer == fresh);
  assert property (@(posedge clk) disable iff (!rst_n) drop_own == (drop_active && !drop_wait));
  assert property (@(posedge clk) disable iff (!rst_n) walk_ready == (drop_own || (active && !link_wait && !drop_busy)));
  assert property (@(posedge clk) disable iff (!rst_n) {issue_fresh, issue_later} == ({2{!drop_own}} & {fresh, !fresh}));
  assert property (@(posedge clk) disable iff (!rst_n) {drop_issue_fresh, drop_issue_later} == ({2{drop_own}} & {drop_fresh, !drop_fresh}));
  assert property (@(posedge clk) disable iff (!rst_n) $onehot({take_pointer, take_forward, take_asked}));
  assert property (@(posedge clk) disable iff (!rst_n) drop_own || read_two == (!now_last || now_last_two));
  assert property (@(posedge clk) disable iff (!rst_n) read_link == (drop_own ? !drop_now_last : !now_last));
  assert property (@(posedge clk) disable iff (!rst_n) link_select == BANKS'(1) << $past(read_block[BLK_W-1:IDX_W]));
  assert property (@(posedge clk) disable iff (!rst_n) read_block == (drop_own ? drop_pointer : pointer));
  assert property (@(posedge clk) disable iff (!rst_n) queue_any == (queue_count != '0));
  assert property (@(posedge clk) disable iff (!rst_n) queue_many == (queue_count > QUEUE_COUNT_W'(1)));
  assert property (@(posedge clk) disable iff (!rst_n) !fresh || queue_any);

endmodule
