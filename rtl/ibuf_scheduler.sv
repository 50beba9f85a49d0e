// Bank timelines: walker read placement, write slots for the allocator, bank read commands.
module ibuf_scheduler
  import ibuf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [1:0]                    turn,

  // WALKER READS
  input  logic [PORTS-1:0]              read_request,
  input  logic [PORTS-1:0][BLK_W-1:0]   read_block,
  input  logic [PORTS-1:0]              read_two,
  input  logic [PORTS-1:0]              read_slot,     // places bank reads (not a discard)
  input  logic [PORTS-1:0]              read_link,     // reads the next-block field
  output logic [PORTS-1:0]              read_win,
  output logic [BANKS-1:0]              link_valid,
  output logic [BANKS-1:0][IDX_W-1:0]   link_index,
  output logic [BANKS-1:0]              link_busy,

  // ALLOCATOR WRITES
  output logic [PORTS-1:0][BANKS-1:0]   write_one_ok,
  output logic [PORTS-1:0][BANKS-1:0]   write_two_ok,
  input  logic [PORTS-1:0]              write_valid,
  input  logic [PORTS-1:0][3:0]         write_bank,
  input  logic [PORTS-1:0]              write_two,
  input  logic [BANKS-1:0]              write_near,    // may take slot 13 in this cycle

  // BANK READ COMMANDS
  output logic [BANKS-1:0]              bank_rd_valid,
  output logic [BANKS-1:0][7:0]         bank_rd_addr,
  output logic [BANKS-1:0][1:0]         bank_rd_port
);

  localparam int FIRST_SLOT = READ_CMD;
  localparam int LAST_SLOT = READ_LEAD - 2;
  localparam int LAST_AGE = LAST_SLOT - FIRST_SLOT;
  localparam int WRITE_FIRST = READ_LEAD - 1 - MAX_HOPS;
  localparam int WRITE_LAST = WRITE_BASE + MAX_HOPS;

  // TIMELINES
  // Slot k holds SRAM edge d + k, d being the edge that registers this cycle's decisions.
  // Reads are kept up to slot 12, and writes from slot 9, the earliest a read can take,
  // up to slot 16. Nothing is ever held in slot 17 at the start of a cycle.
  logic [LAST_SLOT:FIRST_SLOT]     slot_read  [BANKS];
  logic [WRITE_LAST:WRITE_FIRST]   slot_write [BANKS];
  logic [LAST_SLOT:FIRST_SLOT]     slot_beat [BANKS];
  logic [1:0]                      slot_port    [BANKS][LAST_SLOT:FIRST_SLOT];

  logic [LAST_SLOT:FIRST_SLOT]     slot_read_next  [BANKS];
  logic [WRITE_LAST:WRITE_FIRST]   slot_write_next [BANKS];
  logic [LAST_SLOT:FIRST_SLOT]     slot_beat_next [BANKS];
  logic [1:0]                      slot_port_next    [BANKS][LAST_SLOT:FIRST_SLOT];

  // DECIDED INDEXES
  // A slot keeps only its port and beat. The block index stays in the port's delay line,
  // at an age fixed by the bank's distance to the port.
  logic [IDX_W-1:0]            decided_index [PORTS][LAST_AGE + 1];
  logic [BANKS-1:0][IDX_W-1:0] command_index;

  function automatic int index_age(input int bank, input int port, input int beat);
    return READ_LEAD - 1 - hops(bank, port) + beat - FIRST_SLOT - 1;
  endfunction

  logic [PORTS-1:0]            read_ready;
  logic [PORTS-1:0][3:0]       read_bank;
  logic [PORTS-1:0][PORTS-1:0] read_conflict;
  logic [PORTS-1:0]            link_ask;
  logic [PORTS-1:0]            link_first;
  logic [PORTS-1:0]            read_waits_write;
  logic                        double_booking;

  function automatic logic read_busy(input logic [LAST_SLOT:FIRST_SLOT] reads, input int slot);
    if (slot > LAST_SLOT) begin
      return 1'b0;
    end
    return reads[slot];
  endfunction

  function automatic logic write_busy(input logic [WRITE_LAST:WRITE_FIRST] writes, input int slot);
    if (slot > WRITE_LAST) begin
      return 1'b0;
    end
    return writes[slot];
  endfunction

  // Offsets of two walkers on one bank differ only by their distance to its region.
  function automatic logic [2:0] offset_overlap(input int region, input int first, input int second);
    int first_offset;
    int second_offset;
    first_offset = READ_LEAD - 1 - hops(4 * region, first);
    second_offset = READ_LEAD - 1 - hops(4 * region, second);
    return {first_offset + 1 == second_offset, second_offset + 1 == first_offset, first_offset == second_offset};
  endfunction

  // ROTATING PRIORITY
  // The order of the walkers for the next turn is registered, so that the priority
  // terms start from flops. ahead[q][v] is set when walker v goes before walker q.
  // A walker's place in the turn is a two-bit difference that wraps, since a signed
  // remainder would be elaborated as a divider.
  logic [PORTS-1:0][PORTS-1:0] ahead;

  always_ff @(posedge clk) begin
    logic [1:0] next_turn;
    next_turn = turn + 2'd1;
    for (int q = 0; q < PORTS; q++) begin
      for (int v = 0; v < PORTS; v++) begin
        if (!rst_n) begin
          ahead[q][v] <= v < q;
        end else begin
          ahead[q][v] <= 2'(2'(v) - next_turn) < 2'(2'(q) - next_turn);
        end
      end
    end
  end

  // READ PLACEMENT
  // Writes are decided first. The second beat of a read one hop away takes slot 13, which a
  // write of the region's own port decided in this same cycle can also take, so that read
  // also waits for the allocator's near-write flag. The flag comes late, so it joins after
  // the bank select.
  logic [PORTS-1:0][BANKS-1:0] one_free_at;
  logic [PORTS-1:0][BANKS-1:0] two_free_at;
  logic [PORTS-1:0][BANKS-1:0] one_written_at;
  logic [PORTS-1:0][BANKS-1:0] two_written_at;
  logic [PORTS-1:0]            near_busy;

  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      for (int b = 0; b < BANKS; b++) begin
        int beat0;
        int beat1;
        beat0 = READ_LEAD - 1 - hops(b, q);
        beat1 = beat0 + 1;
        one_written_at[q][b] = write_busy(slot_write[b], beat0);
        two_written_at[q][b] = one_written_at[q][b] || write_busy(slot_write[b], beat1);
        one_free_at[q][b] = !read_busy(slot_read[b], beat0) && !one_written_at[q][b];
        two_free_at[q][b] = one_free_at[q][b] && !read_busy(slot_read[b], beat1) && !two_written_at[q][b];
      end
    end
  end

  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      logic [1:0] column;
      logic       one_free;
      logic       two_free;
      read_bank[q] = read_block[q][BLK_W-1:IDX_W];
      column = read_bank[q][1:0];
      near_busy[q] = read_bank[q][3:2] == 2'(q) && write_near[{2'(q), column}];
      one_free = one_free_at[q][read_bank[q]];
      two_free = two_free_at[q][read_bank[q]] && !near_busy[q];
      read_ready[q] = read_request[q] && (!read_slot[q] || (read_two[q] ? two_free : one_free));
      read_waits_write[q] = read_request[q] && read_slot[q]
                         && (read_two[q] ? (two_written_at[q][read_bank[q]] || near_busy[q]) : one_written_at[q][read_bank[q]]);
    end

    // The link port goes to the first walker in rotating order that asks for it on its
    // bank, whether or not its bank reads find room, so the link read address depends
    // only on walker registers. Prefetch and refill yield to a walker that takes the port.
    for (int q = 0; q < PORTS; q++) begin
      link_ask[q] = read_request[q] && read_link[q];
    end
    for (int q = 0; q < PORTS; q++) begin
      logic behind;
      behind = 1'b0;
      for (int v = 0; v < PORTS; v++) begin
        behind = behind || (ahead[q][v] && link_ask[v] && read_bank[v] == read_bank[q]);
      end
      link_first[q] = link_ask[q] && !behind;
    end

    for (int q = 0; q < PORTS; q++) begin
      for (int v = 0; v < PORTS; v++) begin
        logic [2:0] pattern;
        logic       overlap;
        pattern = '0;
        for (int r = 0; r < REGIONS; r++) begin
          if (read_bank[q][3:2] == 2'(r)) begin
            pattern = offset_overlap(r, q, v);
          end
        end
        overlap = pattern[0] || (read_two[v] && pattern[1]) || (read_two[q] && pattern[2]);
        read_conflict[q][v] = (q != v) && (read_bank[q] == read_bank[v]) && read_slot[q] && read_slot[v] && overlap;
      end
    end

    // Rotating priority: the walker at turn goes first.
    for (int q = 0; q < PORTS; q++) begin
      logic beaten;
      beaten = 1'b0;
      for (int v = 0; v < PORTS; v++) begin
        beaten = beaten || (ahead[q][v] && read_conflict[q][v] && read_ready[v]);
      end
      read_win[q] = read_ready[q] && (!read_link[q] || link_first[q]) && !beaten;
    end
  end

  // LINK READS OF THE WALKERS
  // The first walker takes the port only while its bank reads find room on the registered
  // timeline. A walker whose read waits for writes would otherwise hold the port in every
  // retry, and the bank's free-list refills would starve while its edges are all written.
  // The near-write flag is left out, so a walker can still take the port and then lose
  // its read.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      link_valid[b] = 1'b0;
      link_index[b] = '0;
      for (int q = 0; q < PORTS; q++) begin
        logic here;
        logic room;
        logic taken;
        here = (read_bank[q] == 4'(b));
        room = !read_slot[q] || (read_two[q] ? two_free_at[q][b] : one_free_at[q][b]);
        taken = here && link_first[q];
        link_valid[b] = link_valid[b] || (taken && room);
        link_index[b] = link_index[b] | ({IDX_W{taken}} & read_block[q][IDX_W-1:0]);
      end
    end
  end

  assign link_busy = link_valid;

  // WRITE SLOTS FOR THE ALLOCATOR
  // Writes land at slots 13 to 17, beyond any read, so only writes are checked. A write
  // must also land after every write already placed in its bank, not in a gap before a
  // far port's write. The port that popped a bank last can then always write it again in
  // the next cycle, which the allocator's held banks rely on. Whether a bank holds a write
  // at or beyond each slot is kept in registers, so the checks start from flops.
  logic [BANKS-1:0][WRITE_LAST:WRITE_BASE + 1] write_after;   // bit k: a write at slot k or later

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        write_one_ok[p][b] = !write_after[b][WRITE_BASE + hops(b, p)];
        write_two_ok[p][b] = write_one_ok[p][b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int k = WRITE_BASE + 1; k <= WRITE_LAST; k++) begin
        logic later;
        later = (k < WRITE_LAST) ? write_after[b][k + 1] : 1'b0;
        for (int p = 0; p < PORTS; p++) begin
          if (WRITE_BASE + hops(b, p) - 1 >= k) begin
            later = later || (write_valid[p] && write_bank[p] == 4'(b));
          end else if (WRITE_BASE + hops(b, p) >= k) begin
            later = later || (write_valid[p] && write_bank[p] == 4'(b) && write_two[p]);
          end
        end
        if (!rst_n) begin
          write_after[b][k] <= 1'b0;
        end else begin
          write_after[b][k] <= later;
        end
      end
    end
  end

  // TIMELINE UPDATE
  always_comb begin
    double_booking = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      for (int k = FIRST_SLOT; k <= LAST_SLOT; k++) begin
        if (k < LAST_SLOT) begin
          slot_read_next[b][k] = slot_read[b][k + 1];
          slot_beat_next[b][k] = slot_beat[b][k + 1];
          slot_port_next[b][k] = slot_port[b][k + 1];
        end else begin
          slot_read_next[b][k] = 1'b0;
          slot_beat_next[b][k] = slot_beat[b][k];
          slot_port_next[b][k] = slot_port[b][k];
        end
      end
      for (int k = WRITE_FIRST; k <= WRITE_LAST; k++) begin
        slot_write_next[b][k] = (k < WRITE_LAST) ? slot_write[b][k + 1] : 1'b0;
      end

      for (int q = 0; q < PORTS; q++) begin
        int first;
        first = READ_LEAD - 1 - hops(b, q) - 1;
        if (read_bank[q] == 4'(b)) begin
          if (read_win[q] && read_slot[q]) begin
            double_booking = double_booking || slot_read_next[b][first] || write_busy(slot_write[b], first + 1);
            slot_read_next[b][first] = 1'b1;
            slot_beat_next[b][first] = 1'b0;
            slot_port_next[b][first] = 2'(q);
            if (read_two[q]) begin
              double_booking = double_booking || slot_read_next[b][first + 1] || write_busy(slot_write[b], first + 2);
              slot_read_next[b][first + 1] = 1'b1;
              slot_beat_next[b][first + 1] = 1'b1;
              slot_port_next[b][first + 1] = 2'(q);
            end
          end
        end
      end

      for (int p = 0; p < PORTS; p++) begin
        int first;
        first = WRITE_BASE + hops(b, p) - 1;
        if (write_valid[p] && write_bank[p] == 4'(b)) begin
          double_booking = double_booking || read_busy(slot_read_next[b], first) || slot_write_next[b][first];
          slot_write_next[b][first] = 1'b1;
          if (write_two[p]) begin
            double_booking = double_booking || slot_write_next[b][first + 1];
            slot_write_next[b][first + 1] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        slot_read[b] <= '0;
        slot_write[b] <= '0;
        bank_rd_valid[b] <= 1'b0;
        bank_rd_addr[b] <= '0;
        bank_rd_port[b] <= '0;
      end else begin
        slot_read[b] <= slot_read_next[b];
        slot_write[b] <= slot_write_next[b];
        bank_rd_valid[b] <= slot_read[b][FIRST_SLOT];
        bank_rd_addr[b] <= slot_read[b][FIRST_SLOT] ? {command_index[b], slot_beat[b][FIRST_SLOT]} : 8'd0;
        bank_rd_port[b] <= slot_read[b][FIRST_SLOT] ? slot_port[b][FIRST_SLOT] : 2'd0;
      end
      for (int k = FIRST_SLOT; k <= LAST_SLOT; k++) begin
        slot_beat[b][k] <= slot_beat_next[b][k];
        slot_port[b][k] <= slot_port_next[b][k];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      command_index[b] = '0;
      for (int q = 0; q < PORTS; q++) begin
        for (int beat = 0; beat < 2; beat++) begin
          if (slot_port[b][FIRST_SLOT] == 2'(q) && slot_beat[b][FIRST_SLOT] == 1'(beat)) begin
            command_index[b] = decided_index[q][index_age(b, q, beat)];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < PORTS; q++) begin
      decided_index[q][0] <= read_block[q][IDX_W-1:0];
      for (int a = 1; a <= LAST_AGE; a++) begin
        decided_index[q][a] <= decided_index[q][a - 1];
      end
    end
  end

  // INVARIANTS
  assert property (@(posedge clk) disable iff (!rst_n) !double_booking);
  for (genvar b = 0; b < BANKS; b++) begin : gen_after
    for (genvar k = WRITE_BASE + 1; k <= WRITE_LAST; k++) begin : gen_slot
      assert property (@(posedge clk) disable iff (!rst_n) write_after[b][k] == (slot_write[b][WRITE_LAST:k] != '0));
    end
  end
  for (genvar q = 0; q < PORTS; q++) begin : gen_order
    for (genvar v = 0; v < PORTS; v++) begin : gen_other
      assert property (@(posedge clk) disable iff (!rst_n)
        ahead[q][v] == (((v - int'(turn) + PORTS) % PORTS) < ((q - int'(turn) + PORTS) % PORTS)));
    end
  end
  for (genvar q = 0; q < PORTS; q++) begin : gen_cover
    cover property (@(posedge clk) disable iff (!rst_n) read_waits_write[q]);
  end

endmodule
