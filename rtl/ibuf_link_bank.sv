// Link SRAM of one bank with its write queue, read-port arbiter and queue compare.
module ibuf_link_bank
  import ibuf_pkg::*;
#(
  parameter int BANK = 0,
  parameter int DEPTH = 8,
  parameter int LANES = 3,
  parameter int CHAIN_W = 34
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [1:0]                    turn,

  // LIST BUILD AFTER RESET
  input  logic                          init_valid,
  input  logic [IDX_W-1:0]              init_index,

  // WRITE QUEUE LANES
  input  logic [LANES-1:0]              enqueue_valid,
  input  logic [LANES-1:0]              enqueue_free,   // free-link field, else next block
  input  logic [LANES-1:0][IDX_W-1:0]   enqueue_index,
  input  logic [LANES-1:0][BLK_W-1:0]   enqueue_value,
  output logic [6:1]                    queue_room,     // bit k: at least k entries are free
  output logic                          queue_busy,     // the write port takes no chain write

  // CHAIN WRITES
  input  logic [PORTS-1:0]              chain_valid,
  input  logic [PORTS-1:0][IDX_W-1:0]   chain_index,
  input  logic [PORTS-1:0][CHAIN_W-1:0] chain_value,  // bits 55:22 of the entry
  output logic [PORTS-1:0]              chain_take,

  // READ REQUESTS
  input  logic                          walker_valid,
  input  logic [IDX_W-1:0]              walker_index,
  input  logic                          walker_busy,
  input  logic [PORTS-1:0]              prefetch_valid,
  input  logic [PORTS-1:0][IDX_W-1:0]   prefetch_index,
  output logic [PORTS-1:0]              prefetch_take,
  input  logic                          refill_valid,
  input  logic [IDX_W-1:0]              refill_index,
  output logic                          refill_take,

  // READ DATA, IN THE CYCLE AFTER THE READ
  output logic [BLK_W-1:0]              read_next,      // straight from the macro
  output logic                          next_hit,       // the write queue holds a newer next field
  output logic [BLK_W-1:0]              next_hit_value,
  output logic [BLK_W-1:0]              read_free,
  output logic                          free_end,       // the entry read ends the free list
  output logic [CHAIN_W-1:0]            read_chain,
  output logic                          refill_done
);

  // First requester from start onwards, each grant a flat AND-OR of the requests.
  // Each port's place in the turn is a two-bit difference that wraps, since a signed
  // remainder by the port count would be elaborated as a divider.
  function automatic logic [PORTS-1:0] rotate_pick(input logic [PORTS-1:0] request, input logic [1:0] start);
    logic [PORTS-1:0] grant;
    for (int i = 0; i < PORTS; i++) begin
      logic       blocked;
      logic [1:0] place_i;
      place_i = 2'(i) - start;
      blocked = 1'b0;
      for (int j = 0; j < PORTS; j++) begin
        logic [1:0] place_j;
        place_j = 2'(j) - start;
        if (place_j < place_i) begin
          blocked = blocked || request[j];
        end
      end
      grant[i] = request[i] && !blocked;
    end
    return grant;
  endfunction

  // QUEUE STATE
  logic [3:0]       count;
  logic [DEPTH-1:0] occupied;      // bit s: s < count
  logic             filled;        // count is not zero
  logic             queue_free  [DEPTH];
  logic [IDX_W-1:0] queue_index [DEPTH];
  logic [BLK_W-1:0] queue_value [DEPTH];

  logic [3:0]       count_next;
  logic [6:1]       room_next;
  logic [DEPTH-1:0] occupied_next;
  logic             queue_free_next  [DEPTH];
  logic [IDX_W-1:0] queue_index_next [DEPTH];
  logic [BLK_W-1:0] queue_value_next [DEPTH];
  logic [LANES-1:0][DEPTH-1:0] lane_slot;  // one-hot slot each lane writes
  logic             dequeue;

  // SRAM PORTS
  logic             read_enable;
  logic [IDX_W-1:0] read_address;
  logic [63:0]      read_data;
  logic             write_enable;
  logic [IDX_W-1:0] write_address;
  logic [63:0]      write_data;
  logic [63:0]      write_mask;

  // LAST WRITE AND READ ADDRESS
  logic             last_valid;
  logic             last_free;
  logic [IDX_W-1:0] last_index;
  logic [BLK_W-1:0] last_value;
  logic [IDX_W-1:0] read_index;

  // Nothing is queued while the list is built, so the build flag stays off the queue path.
  assign dequeue = filled;
  assign queue_busy = init_valid || dequeue;

  // WRITE PORT
  always_comb begin
    logic [BLK_W-1:0] init_link;
    write_enable = 1'b0;
    write_address = '0;
    write_data = '0;
    write_mask = '0;
    chain_take = '0;
    init_link = {4'(BANK), init_index + 7'd1};
    if (init_index == 7'd127) begin
      init_link = {4'(BANK), init_index};
    end

    if (init_valid) begin
      write_enable = 1'b1;
      write_address = init_index;
      write_data[LINK_FREE_LSB +: BLK_W] = init_link;
      write_data[LINK_END_BIT] = (init_index == 7'd127);
      write_mask = '1;
    end else if (dequeue) begin
      write_enable = 1'b1;
      write_address = queue_index[0];
      if (queue_free[0]) begin
        write_data[LINK_FREE_LSB +: BLK_W] = queue_value[0];
        write_data[LINK_END_BIT] = (queue_value[0][IDX_W-1:0] == queue_index[0]);
        write_mask[LINK_FREE_LSB +: BLK_W] = '1;
        write_mask[LINK_END_BIT] = 1'b1;
      end else begin
        write_data[LINK_NEXT_LSB +: BLK_W] = queue_value[0];
        write_mask[LINK_NEXT_LSB +: BLK_W] = '1;
      end
    end else begin
      chain_take = rotate_pick(chain_valid, turn);
      for (int p = 0; p < PORTS; p++) begin
        if (chain_take[p]) begin
          write_enable = 1'b1;
          write_address = chain_index[p];
          write_data[LINK_CHAIN_LSB +: CHAIN_W] = chain_value[p];
          write_mask[LINK_CHAIN_LSB +: CHAIN_W] = '1;
        end
      end
    end
  end

  // QUEUE UPDATE
  // The first free slot after the dequeue comes from registers. Each valid lane takes
  // the slot one past the lane below, so the late lane flags only shift one-hot slots
  // and the new count.
  always_comb begin
    logic [3:0]         base;
    logic [DEPTH-1:0]   slot;
    logic [LANES:0]     added;       // one-hot number of valid lanes
    base = count - {3'd0, dequeue};
    slot = DEPTH'(1) << base;
    added = (LANES + 1)'(1);
    for (int l = 0; l < LANES; l++) begin
      lane_slot[l] = enqueue_valid[l] ? slot : '0;
      if (enqueue_valid[l]) begin
        slot = slot << 1;
        added = added << 1;
      end
    end
    count_next = '0;
    room_next = '0;
    occupied_next = '0;
    for (int n = 0; n <= LANES; n++) begin
      if (added[n]) begin
        count_next = base + 4'(n);
        for (int k = 1; k <= 6; k++) begin
          room_next[k] = int'(base) + n <= DEPTH - k;
        end
        for (int e = 0; e < DEPTH; e++) begin
          occupied_next[e] = e < int'(base) + n;
        end
      end
    end

    for (int s = 0; s < DEPTH; s++) begin
      if (dequeue && s < DEPTH - 1) begin
        queue_free_next[s] = queue_free[s + 1];
        queue_index_next[s] = queue_index[s + 1];
        queue_value_next[s] = queue_value[s + 1];
      end else begin
        queue_free_next[s] = queue_free[s];
        queue_index_next[s] = queue_index[s];
        queue_value_next[s] = queue_value[s];
      end
      for (int l = 0; l < LANES; l++) begin
        if (lane_slot[l][s]) begin
          queue_free_next[s] = enqueue_free[l];
          queue_index_next[s] = enqueue_index[l];
          queue_value_next[s] = enqueue_value[l];
        end
      end
    end
  end

  // The room flags are registered, since the push and link-write checks follow them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      occupied <= '0;
      filled <= 1'b0;
      for (int k = 1; k <= 6; k++) begin
        queue_room[k] <= DEPTH >= k;
      end
      last_valid <= 1'b0;
    end else begin
      count <= count_next;
      occupied <= occupied_next;
      filled <= occupied_next[0];
      queue_room <= room_next;
      last_valid <= dequeue;
    end
    for (int s = 0; s < DEPTH; s++) begin
      queue_free[s] <= queue_free_next[s];
      queue_index[s] <= queue_index_next[s];
      queue_value[s] <= queue_value_next[s];
    end
    last_free <= queue_free[0];
    last_index <= queue_index[0];
    last_value <= queue_value[0];
  end

  // READ PORT: WALKERS, THEN PREFETCH, THEN REFILL
  // The address is a flat AND-OR of the three sources. The walker's address and the
  // refill address both come late, the refill's straight from the macro when the free
  // list chains its reads, so each passes only one AND and the OR.
  always_comb begin
    logic [PORTS-1:0] prefetch_pick;
    logic [IDX_W-1:0] prefetch_address;
    logic             prefetch_select;
    logic             refill_select;
    prefetch_pick = rotate_pick(prefetch_valid, turn);
    prefetch_address = '0;
    for (int p = 0; p < PORTS; p++) begin
      prefetch_address = prefetch_address | ({IDX_W{prefetch_pick[p]}} & prefetch_index[p]);
    end
    prefetch_take = walker_busy ? '0 : prefetch_pick;
    prefetch_select = !walker_busy && (prefetch_valid != '0);
    refill_select = !walker_busy && (prefetch_valid == '0);
    refill_take = refill_valid && refill_select;
    read_enable = walker_valid || (!walker_busy && (prefetch_valid != '0 || refill_valid));
    read_address = ({IDX_W{walker_valid}} & walker_index)
                 | ({IDX_W{prefetch_select}} & prefetch_address)
                 | ({IDX_W{refill_select}} & refill_index);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_done <= 1'b0;
    end else begin
      refill_done <= refill_take;
    end
    read_index <= read_address;
  end

  ibuf_sram_link u_sram (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .write_mask(write_mask)
  );

  // QUEUE COMPARE ON THE RETURNING READ
  // The compare runs from registers while the SRAM access is under way. The free field
  // is selected here, and the next field is selected in the walker, so that the walker's
  // pointer sees only its own bank select behind the macro. The write at the read's own
  // edge is in the last-write register, since the macro returns the old data then.
  // A queued free link that ends the list points at its own entry, so the end of the
  // list is found per entry beside the index compare and selected with the value. A
  // block is pushed again only long after its free link has left the queue, so at most
  // one free link matches and the free field needs no age order (checked below).
  logic [DEPTH-1:0] free_match;
  logic             last_match;

  always_comb begin
    logic [DEPTH-1:0] next_match;
    logic [DEPTH-1:0] younger_next;
    logic [DEPTH-1:0] entry_end;
    logic [BLK_W-1:0] next_value;
    logic [BLK_W-1:0] free_value;
    logic             queue_end;
    for (int s = 0; s < DEPTH; s++) begin
      next_match[s] = occupied[s] && queue_index[s] == read_index && !queue_free[s];
      free_match[s] = occupied[s] && queue_index[s] == read_index && queue_free[s];
      entry_end[s] = queue_value[s][IDX_W-1:0] == queue_index[s];
    end
    younger_next[DEPTH-1] = 1'b0;
    for (int s = DEPTH - 2; s >= 0; s--) begin
      younger_next[s] = younger_next[s + 1] || next_match[s + 1];
    end
    last_match = last_valid && last_index == read_index;
    next_value = {BLK_W{last_match && !last_free && next_match == '0}} & last_value;
    free_value = {BLK_W{last_match && last_free}} & last_value;
    queue_end = last_match && last_free && last_value[IDX_W-1:0] == last_index;
    for (int s = 0; s < DEPTH; s++) begin
      next_value = next_value | ({BLK_W{next_match[s] && !younger_next[s]}} & queue_value[s]);
      free_value = free_value | ({BLK_W{free_match[s]}} & queue_value[s]);
      queue_end = queue_end || (free_match[s] && entry_end[s]);
    end
    next_hit = next_match != '0 || (last_match && !last_free);
    next_hit_value = next_value;
    read_next = read_data[LINK_NEXT_LSB +: BLK_W];
    read_free = (free_match != '0 || (last_match && last_free)) ? free_value : read_data[LINK_FREE_LSB +: BLK_W];
    // The end of the list is stored beside the free link, so no compare follows the macro.
    free_end = (free_match != '0 || (last_match && last_free)) ? queue_end : read_data[LINK_END_BIT];
    read_chain = read_data[LINK_CHAIN_LSB +: CHAIN_W];
  end

  logic [63:LINK_END_BIT + 1] unused_read_data;
  assign unused_read_data = read_data[63:LINK_END_BIT + 1];

  // INVARIANTS
  assert property (@(posedge clk) disable iff (!rst_n) count_next <= 4'(DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) filled == (count != 4'd0));
  for (genvar e = 0; e < DEPTH; e++) begin : gen_occupied
    assert property (@(posedge clk) disable iff (!rst_n) occupied[e] == (e < int'(count)));
  end
  for (genvar k = 1; k <= 6; k++) begin : gen_room
    assert property (@(posedge clk) disable iff (!rst_n) queue_room[k] == (int'(count) <= DEPTH - k));
  end
  assert property (@(posedge clk) disable iff (!rst_n) !(init_valid && (enqueue_valid != '0)));
  assert property (@(posedge clk) disable iff (!rst_n) !(init_valid && count != 4'd0));
  assert property (@(posedge clk) disable iff (!rst_n) walker_valid == walker_busy);
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0({free_match, last_match && last_free}));

endmodule
