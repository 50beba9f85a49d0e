// Block allocator: request queues per port, bank search over four columns, next-block links.
module ibuf_allocator
  import ibuf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [1:0]                    turn,
  input  logic                          init_done,

  // REQUESTS AND GRANTS
  input  logic [PORTS-1:0]              alloc_req,
  input  logic [PORTS-1:0]              alloc_two,
  input  logic [PORTS-1:0]              alloc_first,
  output logic [PORTS-1:0]              alloc_gnt,
  output logic [PORTS-1:0][BLK_W-1:0]   alloc_block,

  // FREE LISTS AND SLOTS
  input  logic [BANKS-1:0]              pop_ready,
  input  logic [BANKS-1:0][IDX_W-1:0]   head_index,
  input  logic [PORTS-1:0][BANKS-1:0]   write_one_ok,
  input  logic [PORTS-1:0][BANKS-1:0]   write_two_ok,
  output logic [BANKS-1:0]              pop,
  output logic [PORTS-1:0]              write_valid,
  output logic [PORTS-1:0][3:0]         write_bank,
  output logic [PORTS-1:0]              write_two,
  output logic [BANKS-1:0]              write_near,    // may be written by its region's port

  // NEXT-BLOCK WRITES, ONE CYCLE AFTER THE GRANT
  output logic [PORTS-1:0]              link_valid,
  output logic [PORTS-1:0][BLK_W-1:0]   link_block,
  output logic [PORTS-1:0][BLK_W-1:0]   link_value,
  output logic [PORTS-1:0][BANKS-1:0]   link_select,   // bank of each link write, one-hot
  output logic [BANKS-1:0]              link_bank      // some port writes this bank's link
);

  localparam int QUEUE_DEPTH = STAGE_BLOCKS;
  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);

  // REQUEST QUEUES
  logic [PORTS-1:0][QUEUE_DEPTH-1:0] queue_two;
  logic [PORTS-1:0][QUEUE_DEPTH-1:0] queue_first;
  logic [PORTS-1:0][COUNT_W-1:0]     queue_count;
  logic [PORTS-1:0]                  queue_any;     // queue_count is not zero
  logic [PORTS-1:0][BLK_W-1:0]       previous_block;

  logic [PORTS-1:0]                  grant;
  logic [PORTS-1:0][3:0]             grant_bank;
  logic [PORTS-1:0][IDX_W-1:0]       grant_index;
  logic [PORTS-1:0]                  head_two;
  logic [PORTS-1:0]                  head_first;
  logic [PORTS-1:0]                  after_two;     // granted a two-beat block last cycle

  // LINKING PORTS
  // Only one next-block write may enter a bank's queue per cycle, so of the ports whose
  // previous blocks share a bank, only the first in rotating order may ask. A port in the
  // cycle after a two-beat grant cannot be granted, so it makes no one yield. A port also
  // skips the cycle after a two-beat grant, because the partition sends that block's
  // second beat then and the next block's first beat would meet it on the port's bus.
  logic [PORTS-1:0]            linking;
  logic [PORTS-1:0]            asking;
  logic [PORTS-1:0][PORTS-1:0] ahead;      // ahead[p][q]: port q goes before port p

  ibuf_rotation #(
    .PORTS(PORTS)
  ) u_rotation (
    .clk(clk),
    .rst_n(rst_n),
    .turn(turn),
    .ahead(ahead)
  );

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      head_two[p] = queue_two[p][0];
      head_first[p] = queue_first[p][0];
      linking[p] = init_done && queue_any[p] && !head_first[p] && !after_two[p];
    end
    for (int p = 0; p < PORTS; p++) begin
      logic yield;
      yield = 1'b0;
      for (int q = 0; q < PORTS; q++) begin
        yield = yield || (ahead[p][q] && linking[q] && previous_block[q][BLK_W-1:IDX_W] == previous_block[p][BLK_W-1:IDX_W]);
      end
      asking[p] = init_done && queue_any[p] && !after_two[p]
               && (head_first[p] || !yield);
    end
  end

  // COLUMN SELECTS
  // Each port has its own one-hot copies of its primary column, registered a cycle ahead,
  // so that the column selects of the search start from flops with a small load. The
  // copies for the search and for the block index are kept apart for the same reason.
  logic [PORTS-1:0][3:0] search_column;   // bit c: c is the port's primary column
  logic [PORTS-1:0][3:0] index_column;
  logic [PORTS-1:0][1:0] primary;         // the primary column, encoded

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!rst_n) begin
        search_column[p] <= 4'(1) << p;
        index_column[p] <= 4'(1) << p;
        primary[p] <= 2'(p);
      end else begin
        search_column[p] <= 4'(1) << (2'(p) + turn + 2'd1);
        index_column[p] <= 4'(1) << (2'(p) + turn + 2'd1);
        primary[p] <= 2'(p) + turn + 2'd1;
      end
    end
  end

  // HELD BANKS
  // A port that takes a bank outside its own region holds it for as long as it keeps a
  // request queued or skips the cycle after a two-beat grant. While the bank has a free
  // block the port stays on it, and every other port finds it closed. Writes land in each
  // bank in the order in which they are decided, so the holder's next edge is always
  // free. Banks of a port's own region are never held, so that a port writing its own
  // region still moves over its four columns and leaves edges there for reads. The
  // closures are registered, so that the search still starts from flops.
  logic [PORTS-1:0][BANKS-1:0]   holds;        // one-hot or zero
  logic [PORTS-1:0][BANKS-1:0]   holds_next;
  logic [PORTS-1:0][BANKS-1:0]   closed;       // held by another port
  logic [PORTS-1:0][BANKS-1:0]   taking;       // bank popped for the port, one-hot or zero
  logic [PORTS-1:0]              stays;        // holds a bank with a free block ready

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic again;      // after a grant, a request stays queued or the next cycle is skipped
      logic kept;       // no grant, and a request is queued after this cycle
      stays[p] = (holds[p] & pop_ready) != '0;
      again = alloc_req[p] || queue_count[p] > COUNT_W'(1) || head_two[p];
      kept = (alloc_req[p] || queue_any[p]) && !grant[p];
      for (int b = 0; b < BANKS; b++) begin
        holds_next[p][b] = b / 4 != p && ((again && taking[p][b]) || (kept && holds[p][b]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        logic other;
        other = 1'b0;
        for (int q = 0; q < PORTS; q++) begin
          if (q != p && q != b / 4) begin
            other = other || holds_next[q][b];
          end
        end
        if (!rst_n) begin
          holds[p][b] <= 1'b0;
          closed[p][b] <= 1'b0;
        end else begin
          holds[p][b] <= holds_next[p][b];
          closed[p][b] <= other;
        end
      end
    end
  end

  // SEARCH
  // Port p looks first at its primary column of each region, its own region first, then
  // at the primary column of port p + 2, then at the primary column of port p + 1, and
  // last at the primary column of port p + 3. A bank of a later column is skipped when a
  // port ahead in that column picks it, so each bank is still popped at most once. The
  // skips ignore whether the other ports are held back by a link write, to keep their
  // asks off this path, and they leave out a port that stays on its held bank. A port
  // reaches every bank in every cycle.
  logic [PORTS-1:0][BANKS-1:0]   usable;
  logic [PORTS-1:0][REGIONS-1:0] own_usable;
  logic [PORTS-1:0][REGIONS-1:0] other_usable;
  logic [PORTS-1:0][REGIONS-1:0] third_usable;
  logic [PORTS-1:0][REGIONS-1:0] fourth_usable;
  logic [PORTS-1:0][REGIONS-1:0] own_pick;        // by region, one-hot
  logic [PORTS-1:0][REGIONS-1:0] other_pick;
  logic [PORTS-1:0][REGIONS-1:0] third_pick;
  logic [PORTS-1:0][REGIONS-1:0] fourth_pick;
  logic [PORTS-1:0]              own_any;
  logic [PORTS-1:0]              other_any;
  logic [PORTS-1:0]              third_any;
  logic [PORTS-1:0]              present;         // may ask, before the link-write checks
  logic [PORTS-1:0]              searching;       // present and not staying on a held bank

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        usable[p][b] = pop_ready[b] && !closed[p][b]
                    && (head_two[p] ? write_two_ok[p][b] : write_one_ok[p][b]);
      end
      for (int r = 0; r < REGIONS; r++) begin
        own_usable[p][r] = 1'b0;
        other_usable[p][r] = 1'b0;
        third_usable[p][r] = 1'b0;
        fourth_usable[p][r] = 1'b0;
        for (int c = 0; c < 4; c++) begin
          own_usable[p][r] = own_usable[p][r] || (search_column[p][c] && usable[p][4 * r + c]);
          other_usable[p][r] = other_usable[p][r] || (search_column[p][c] && usable[p][4 * r + (c + 2) % 4]);
          third_usable[p][r] = third_usable[p][r] || (search_column[p][c] && usable[p][4 * r + (c + 1) % 4]);
          fourth_usable[p][r] = fourth_usable[p][r] || (search_column[p][c] && usable[p][4 * r + (c + 3) % 4]);
        end
      end
    end

    for (int p = 0; p < PORTS; p++) begin
      logic taken;
      present[p] = init_done && queue_any[p] && !after_two[p];
      searching[p] = present[p] && !stays[p];
      taken = 1'b0;
      own_pick[p] = '0;
      for (int k = 0; k < REGIONS; k++) begin
        own_pick[p][(p + k) % REGIONS] = own_usable[p][(p + k) % REGIONS] && !taken;
        taken = taken || own_usable[p][(p + k) % REGIONS];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [REGIONS-1:0] spare;
      logic               taken;
      spare = other_usable[p] & ~({REGIONS{searching[(p + 2) % PORTS]}} & own_pick[(p + 2) % PORTS]);
      own_any[p] = own_usable[p] != '0;
      taken = 1'b0;
      other_pick[p] = '0;
      for (int k = 0; k < REGIONS; k++) begin
        other_pick[p][(p + k) % REGIONS] = spare[(p + k) % REGIONS] && !taken;
        taken = taken || spare[(p + k) % REGIONS];
      end
      other_any[p] = spare != '0;
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [REGIONS-1:0] spare;
      logic               taken;
      spare = third_usable[p]
            & ~({REGIONS{searching[(p + 1) % PORTS]}} & own_pick[(p + 1) % PORTS])
            & ~({REGIONS{searching[(p + 3) % PORTS] && !own_any[(p + 3) % PORTS]}} & other_pick[(p + 3) % PORTS]);
      taken = 1'b0;
      third_pick[p] = '0;
      for (int k = 0; k < REGIONS; k++) begin
        third_pick[p][(p + k) % REGIONS] = spare[(p + k) % REGIONS] && !taken;
        taken = taken || spare[(p + k) % REGIONS];
      end
      third_any[p] = spare != '0;
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [REGIONS-1:0] spare;
      logic               taken;
      spare = fourth_usable[p]
            & ~({REGIONS{searching[(p + 3) % PORTS]}} & own_pick[(p + 3) % PORTS])
            & ~({REGIONS{searching[(p + 1) % PORTS] && !own_any[(p + 1) % PORTS]}} & other_pick[(p + 1) % PORTS])
            & ~({REGIONS{searching[(p + 2) % PORTS] && !own_any[(p + 2) % PORTS] && !other_any[(p + 2) % PORTS]}}
                & third_pick[(p + 2) % PORTS]);
      taken = 1'b0;
      fourth_pick[p] = '0;
      for (int k = 0; k < REGIONS; k++) begin
        fourth_pick[p][(p + k) % REGIONS] = spare[(p + k) % REGIONS] && !taken;
        taken = taken || spare[(p + k) % REGIONS];
      end
    end
  end

  // GRANTS AND POPS
  // The head index of each column and region is selected from registers alone, so the
  // picks only choose among sixteen of them, and the fourth column, which is decided
  // last, joins at the final select.
  logic [PORTS-1:0][3:0][REGIONS-1:0][IDX_W-1:0] column_head;   // own, other, third, fourth

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int r = 0; r < REGIONS; r++) begin
        column_head[p][0][r] = '0;
        column_head[p][1][r] = '0;
        column_head[p][2][r] = '0;
        column_head[p][3][r] = '0;
        for (int c = 0; c < 4; c++) begin
          column_head[p][0][r] = column_head[p][0][r] | ({IDX_W{index_column[p][c]}} & head_index[4 * r + c]);
          column_head[p][1][r] = column_head[p][1][r] | ({IDX_W{index_column[p][c]}} & head_index[4 * r + (c + 2) % 4]);
          column_head[p][2][r] = column_head[p][2][r] | ({IDX_W{index_column[p][c]}} & head_index[4 * r + (c + 1) % 4]);
          column_head[p][3][r] = column_head[p][3][r] | ({IDX_W{index_column[p][c]}} & head_index[4 * r + (c + 3) % 4]);
        end
      end
    end
  end

  // A port that stays takes its held bank. Its number and head index come from registers,
  // and they join the search results as one more term of the same AND-OR selects.
  logic [PORTS-1:0][3:0]       held_bank;
  logic [PORTS-1:0][IDX_W-1:0] held_index;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      held_bank[p] = '0;
      held_index[p] = '0;
      for (int b = 0; b < BANKS; b++) begin
        held_bank[p] = held_bank[p] | ({4{holds[p][b]}} & 4'(b));
        held_index[p] = held_index[p] | ({IDX_W{holds[p][b]}} & head_index[b]);
      end
    end
  end

  always_comb begin
    pop = '0;
    taking = '0;
    for (int p = 0; p < PORTS; p++) begin
      logic [IDX_W-1:0] early_index;
      logic [IDX_W-1:0] fourth_index;
      logic use_own;
      logic use_other;
      logic use_third;
      logic use_fourth;
      use_own = own_any[p] && !stays[p];
      use_other = !own_any[p] && other_any[p] && !stays[p];
      use_third = !own_any[p] && !other_any[p] && third_any[p] && !stays[p];
      use_fourth = !own_any[p] && !other_any[p] && !third_any[p] && !stays[p];
      grant[p] = asking[p] && (stays[p] || own_any[p] || other_any[p] || third_any[p] || fourth_pick[p] != '0);
      grant_bank[p][1:0] = ({2{use_own}} & primary[p])
                         | ({2{use_other}} & (primary[p] + 2'd2))
                         | ({2{use_third}} & (primary[p] + 2'd1))
                         | ({2{use_fourth}} & (primary[p] + 2'd3))
                         | ({2{stays[p]}} & held_bank[p][1:0]);
      grant_bank[p][3:2] = {2{stays[p]}} & held_bank[p][3:2];
      early_index = {IDX_W{stays[p]}} & held_index[p];
      fourth_index = '0;
      for (int r = 0; r < REGIONS; r++) begin
        logic chosen_own;
        logic chosen_other;
        logic chosen_third;
        logic chosen_fourth;
        chosen_own = own_pick[p][r] && !stays[p];
        chosen_other = other_pick[p][r] && use_other;
        chosen_third = third_pick[p][r] && use_third;
        chosen_fourth = fourth_pick[p][r] && use_fourth;
        grant_bank[p][3:2] = grant_bank[p][3:2]
                           | ({2{chosen_own || chosen_other || chosen_third || chosen_fourth}} & 2'(r));
        early_index = early_index
                    | ({IDX_W{chosen_own}} & column_head[p][0][r])
                    | ({IDX_W{chosen_other}} & column_head[p][1][r])
                    | ({IDX_W{chosen_third}} & column_head[p][2][r]);
        fourth_index = fourth_index | ({IDX_W{fourth_pick[p][r]}} & column_head[p][3][r]);
        for (int c = 0; c < 4; c++) begin
          taking[p][4 * r + c] = taking[p][4 * r + c] || (asking[p] && !stays[p] && search_column[p][c] && own_pick[p][r]);
          taking[p][4 * r + (c + 2) % 4] = taking[p][4 * r + (c + 2) % 4]
                                         || (asking[p] && use_other && search_column[p][c] && other_pick[p][r]);
          taking[p][4 * r + (c + 1) % 4] = taking[p][4 * r + (c + 1) % 4]
                                         || (asking[p] && use_third && search_column[p][c] && third_pick[p][r]);
          taking[p][4 * r + (c + 3) % 4] = taking[p][4 * r + (c + 3) % 4]
                                         || (asking[p] && use_fourth && search_column[p][c] && fourth_pick[p][r]);
        end
      end
      taking[p] = taking[p] | ({BANKS{asking[p] && stays[p]}} & holds[p]);
      pop = pop | taking[p];
      grant_index[p] = use_fourth ? fourth_index : early_index;
      write_valid[p] = grant[p];
      write_bank[p] = grant_bank[p];
      write_two[p] = head_two[p];
    end
  end

  // NEAR WRITES
  // The near-write flag tells the scheduler which banks of its own region a port may
  // write at slot 13 in this cycle. It takes the port as asking whenever it has a request
  // and does not stay on a held bank, to keep the link-write checks off the walkers' read
  // path, so a read may wait needlessly.
  // The flag of each bank is built for the turn that puts the bank in each of its port's
  // columns, so every bank in the terms is fixed and only the registered turn decode
  // selects. For the first two columns it equals the search above. For the third and
  // fourth it leaves out the earlier columns but the first, and the other ports' picks,
  // so it may be set where the search takes another bank, and the read then waits a
  // cycle (checked below).
  logic [3:0]                    turn_is;     // one-hot copy of turn
  logic [BANKS-1:0]              write_near_two;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_is <= 4'b0001;
    end else begin
      turn_is <= 4'(1) << (turn + 2'd1);
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      int   p;
      int   c;
      int   partner;
      logic own_column;
      logic other_column;
      logic third_column;
      logic fourth_column;
      logic own_elsewhere;
      logic third_elsewhere;
      logic fourth_elsewhere;
      logic partner_takes;
      p = b / 4;
      c = b % 4;
      partner = (p + 2) % PORTS;
      // Primary column: the own region comes first in the port's search.
      own_column = turn_is[(c - p + 4) % 4] && searching[p] && usable[p][b];
      // Secondary column: no bank of the primary column (c + 2) is usable, and the partner
      // port, whose primary column this is, does not pick this bank. Region p is the
      // third in the partner's search.
      own_elsewhere = 1'b0;
      for (int r = 0; r < REGIONS; r++) begin
        own_elsewhere = own_elsewhere || usable[p][4 * r + (c + 2) % 4];
      end
      partner_takes = searching[partner] && usable[partner][b]
                   && !usable[partner][4 * partner + c] && !usable[partner][4 * ((partner + 1) % REGIONS) + c];
      other_column = turn_is[(c - p + 6) % 4] && searching[p] && usable[p][b] && !own_elsewhere && !partner_takes;
      // Third column: no bank of the primary column (c + 3) is usable.
      third_elsewhere = 1'b0;
      for (int r = 0; r < REGIONS; r++) begin
        third_elsewhere = third_elsewhere || usable[p][4 * r + (c + 3) % 4];
      end
      third_column = turn_is[(c - p + 3) % 4] && searching[p] && usable[p][b] && !third_elsewhere;
      // Fourth column: no bank of the primary column (c + 1) is usable.
      fourth_elsewhere = 1'b0;
      for (int r = 0; r < REGIONS; r++) begin
        fourth_elsewhere = fourth_elsewhere || usable[p][4 * r + (c + 1) % 4];
      end
      fourth_column = turn_is[(c - p + 5) % 4] && searching[p] && usable[p][b] && !fourth_elsewhere;
      write_near_two[b] = own_column || other_column;
      write_near[b] = own_column || other_column || third_column || fourth_column;
    end
  end

  // QUEUES, GRANTS AND LINKS
  // A request is written at the count position first, and the grant then shifts the
  // queue, so the grant drives only the last select of each queue bit.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!rst_n) begin
        queue_count[p] <= '0;
        queue_any[p] <= 1'b0;
        queue_two[p] <= '0;
        queue_first[p] <= '0;
        after_two[p] <= 1'b0;
        alloc_gnt[p] <= 1'b0;
        alloc_block[p] <= '0;
        link_valid[p] <= 1'b0;
        link_select[p] <= '0;
        link_block[p] <= '0;
        link_value[p] <= '0;
        previous_block[p] <= '0;
      end else begin
        logic [QUEUE_DEPTH:0] two;
        logic [QUEUE_DEPTH:0] first;
        logic [COUNT_W-1:0]   count_up;
        logic [COUNT_W-1:0]   count_down;
        two = {1'b0, queue_two[p]};
        first = {1'b0, queue_first[p]};
        for (int k = 0; k <= QUEUE_DEPTH; k++) begin
          if (alloc_req[p] && queue_count[p] == COUNT_W'(k)) begin
            two[k] = alloc_two[p];
            first[k] = alloc_first[p];
          end
        end
        count_up = alloc_req[p] ? queue_count[p] + COUNT_W'(1) : queue_count[p];
        count_down = alloc_req[p] ? queue_count[p] : queue_count[p] - COUNT_W'(1);
        if (grant[p]) begin
          queue_two[p] <= two[QUEUE_DEPTH:1];
          queue_first[p] <= first[QUEUE_DEPTH:1];
          queue_count[p] <= count_down;
          queue_any[p] <= (count_down != '0);
        end else begin
          queue_two[p] <= two[QUEUE_DEPTH-1:0];
          queue_first[p] <= first[QUEUE_DEPTH-1:0];
          queue_count[p] <= count_up;
          queue_any[p] <= (count_up != '0);
        end

        after_two[p] <= grant[p] && head_two[p];
        alloc_gnt[p] <= grant[p];
        link_valid[p] <= grant[p] && !head_first[p];
        for (int b = 0; b < BANKS; b++) begin
          link_select[p][b] <= grant[p] && !head_first[p] && previous_block[p][BLK_W-1:IDX_W] == 4'(b);
        end
        if (grant[p]) begin
          alloc_block[p] <= {grant_bank[p], grant_index[p]};
          link_block[p] <= previous_block[p];
          link_value[p] <= {grant_bank[p], grant_index[p]};
          previous_block[p] <= {grant_bank[p], grant_index[p]};
        end
      end
    end
  end

  // The bank decode of the link writes is registered here, so that the write queues and
  // the push lanes behind them start from flops.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      logic any;
      any = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        any = any || (grant[p] && !head_first[p] && previous_block[p][BLK_W-1:IDX_W] == 4'(b));
      end
      if (!rst_n) begin
        link_bank[b] <= 1'b0;
      end else begin
        link_bank[b] <= any;
      end
    end
  end

  // INVARIANTS
  for (genvar p = 0; p < PORTS; p++) begin : gen_check
    assert property (@(posedge clk) disable iff (!rst_n)
      !(alloc_req[p] && queue_count[p] == COUNT_W'(QUEUE_DEPTH) && !grant[p]));
    assert property (@(posedge clk) disable iff (!rst_n)
      after_two[p] |=> !alloc_gnt[p]);
    assert property (@(posedge clk) disable iff (!rst_n)
      queue_any[p] == (queue_count[p] != '0));
    assert property (@(posedge clk) disable iff (!rst_n)
      !grant[p] || pop[grant_bank[p]]);
    for (genvar q = p + 1; q < PORTS; q++) begin : gen_pair
      assert property (@(posedge clk) disable iff (!rst_n)
        !(grant[p] && grant[q] && grant_bank[p] == grant_bank[q]));
    end
  end
  assert property (@(posedge clk) disable iff (!rst_n) $countones(pop) == $countones(grant));
  // A port that asks and is refused leaves no bank that it could use unpopped, unless a
  // port held back by a link write masked that bank.
  for (genvar p = 0; p < PORTS; p++) begin : gen_reach
    assert property (@(posedge clk) disable iff (!rst_n)
      !(asking[p] && !grant[p] && present == asking) || (usable[p] & ~pop) == '0);
  end
  for (genvar p = 0; p < PORTS; p++) begin : gen_hold
    logic [BANKS-1:0] held_elsewhere;

    always_comb begin
      held_elsewhere = '0;
      for (int q = 0; q < PORTS; q++) begin
        if (q != p) begin
          held_elsewhere = held_elsewhere | holds[q];
        end
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n) $onehot0(holds[p]) && closed[p] == held_elsewhere);
    assert property (@(posedge clk) disable iff (!rst_n) (holds[p] & (BANKS'(4'hF) << (4 * p))) == '0);
    assert property (@(posedge clk) disable iff (!rst_n) holds[p] == '0 || queue_any[p] || after_two[p]);
    // A port that stays is granted whenever it asks.
    assert property (@(posedge clk) disable iff (!rst_n) !(asking[p] && stays[p] && !grant[p]));
    for (genvar q = p + 1; q < PORTS; q++) begin : gen_pair
      assert property (@(posedge clk) disable iff (!rst_n) (holds[p] & holds[q]) == '0);
    end
  end
  for (genvar b = 0; b < BANKS; b++) begin : gen_link
    logic [PORTS-1:0] column;
    for (genvar p = 0; p < PORTS; p++) begin : gen_port
      assign column[p] = link_select[p][b];
    end
    assert property (@(posedge clk) disable iff (!rst_n) $onehot0(column) && link_bank[b] == (column != '0));
  end
  logic [BANKS-1:0] near_search;
  logic [BANKS-1:0] near_search_two;

  always_comb begin
    near_search = '0;
    near_search_two = '0;
    for (int p = 0; p < PORTS; p++) begin
      near_search_two[{2'(p), 2'(p) + turn}] = searching[p] && own_pick[p][p];
      near_search_two[{2'(p), 2'(p) + turn + 2'd2}] = searching[p] && !own_any[p] && other_usable[p][p]
        && !(searching[(p + 2) % PORTS] && own_pick[(p + 2) % PORTS][p]);
    end
    near_search = near_search_two;
    for (int p = 0; p < PORTS; p++) begin
      near_search[{2'(p), 2'(p) + turn + 2'd1}] = searching[p] && !own_any[p] && !other_any[p] && third_pick[p][p];
      near_search[{2'(p), 2'(p) + turn + 2'd3}] = searching[p] && !own_any[p] && !other_any[p] && !third_any[p]
        && fourth_pick[p][p];
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) write_near_two == near_search_two);
  assert property (@(posedge clk) disable iff (!rst_n) (near_search & ~write_near) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) turn_is == (4'(1) << turn));
  for (genvar p = 0; p < PORTS; p++) begin : gen_ahead
    for (genvar q = 0; q < PORTS; q++) begin : gen_other
      assert property (@(posedge clk) disable iff (!rst_n)
        ahead[p][q] == (((q - int'(turn) + PORTS) % PORTS) < ((p - int'(turn) + PORTS) % PORTS)));
    end
  end
  for (genvar p = 0; p < PORTS; p++) begin : gen_column
    assert property (@(posedge clk) disable iff (!rst_n)
      search_column[p] == (4'(1) << (2'(p) + turn)) && index_column[p] == search_column[p] && primary[p] == 2'(p) + turn);
  end
  for (genvar b = 0; b < BANKS; b++) begin : gen_near
    assert property (@(posedge clk) disable iff (!rst_n)
      !(grant[b / 4] && grant_bank[b / 4] == 4'(b) && !write_near[b]));
  end

endmodule
