// Requested packets awaiting grants, discards, and descriptors for the walker.
module ibuf_request
  import ibuf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // HEAD REQUESTS SENT
  input  logic                  hreq_valid,
  input  logic [VL_W-1:0]       hreq_vl,
  input  logic [BLK_W-1:0]      hreq_first,
  input  logic [BYTES_W-1:0]    hreq_bytes,
  output logic                  allow,

  // GRANTS
  input  logic                  grant_valid,
  input  logic [3:0]            grant_vl,

  // DISCARDS
  input  logic                  drop_valid,
  input  logic [VL_W-1:0]       drop_vl,
  input  logic [BLK_W-1:0]      drop_first,
  input  logic [6:0]            drop_alloc,

  // WALKER
  output logic                  wk_valid,
  output logic [BLK_W-1:0]      wk_first,
  output logic [BYTES_W-1:0]    wk_bytes,
  output logic [VL_W-1:0]       wk_vl,
  output logic                  wk_drop,
  input  logic                  wk_taken,
  input  logic                  wk_drop_taken
);

  localparam int SLOTS = WALK_QUEUE;
  localparam int ENTRY_W = VL_W + BLK_W + BYTES_W;
  localparam int COUNT_W = $clog2(WALK_QUEUE + 1) + 1;
  localparam int DROP_DEPTH = 32;
  localparam int DROP_PTR_W = $clog2(DROP_DEPTH);
  localparam int DROP_W = VL_W + BLK_W + 7;
  localparam int PLACES_W = $clog2(WALK_DISCARDS + 1);

  // REQUESTED PACKETS
  // Requested packets are kept in request order in a collapsing queue. A grant takes
  // the oldest entry of its VL and the entries above it move down by one.
  logic [SLOTS-1:0]              used;
  logic [SLOTS-1:0][ENTRY_W-1:0] entry;
  logic [SLOTS-1:0]              match;
  logic [SLOTS-1:0]              shift;        // at or above the granted entry
  logic                          granted;
  logic [ENTRY_W-1:0]            granted_entry;
  logic [SLOTS-1:0]              kept_used;
  logic [SLOTS-1:0]              insert;
  logic [SLOTS-1:0]              next_used;

  always_comb begin
    logic seen;
    seen = 1'b0;
    granted_entry = '0;
    for (int i = 0; i < SLOTS; i++) begin
      match[i] = grant_valid && used[i] && 4'(entry[i][ENTRY_W-1 -: VL_W]) == grant_vl;
      granted_entry = granted_entry | ((match[i] && !seen) ? entry[i] : '0);
      seen = seen || match[i];
      shift[i] = seen;
    end
    granted = seen;
  end

  always_comb begin
    for (int i = 0; i < SLOTS - 1; i++) begin
      kept_used[i] = shift[i] ? used[i+1] : used[i];
    end
    kept_used[SLOTS-1] = !shift[SLOTS-1] && used[SLOTS-1];
    for (int i = 0; i < SLOTS; i++) begin
      insert[i] = hreq_valid && !kept_used[i] && (i == 0 || kept_used[(i + SLOTS - 1) % SLOTS]);
    end
    next_used = kept_used | insert;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      used <= next_used;
    end
  end

  // An entry is clocked only when it takes the new request or moves down. The top
  // entry never moves down, because it is empty after a shift.
  for (genvar i = 0; i < SLOTS; i++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry_q;

    if (i < SLOTS - 1) begin : g_shift
      ibuf_clock_gate u_gate (
        .clk        (clk),
        .enable     (insert[i] || shift[i]),
        .test_enable(test_enable),
        .gclk       (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= insert[i] ? {hreq_vl, hreq_first, hreq_bytes} : entry[i+1];
      end
    end else begin : g_top
      ibuf_clock_gate u_gate (
        .clk        (clk),
        .enable     (insert[i]),
        .test_enable(test_enable),
        .gclk       (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= {hreq_vl, hreq_first, hreq_bytes};
      end
    end

    assign entry[i] = entry_q;
  end

  // DISCARD QUEUE
  // Discards have WALK_DISCARDS walker places of their own, so requests waiting for grants
  // never hold one back. No packet is requested while a discard waits, so at most
  // WALK_QUEUE grants pass it, and 32 entries hold the discards of those cycles with
  // seven to spare for cycles that the walker loses.
  logic [DROP_DEPTH-1:0][DROP_W-1:0] drop_queue;
  logic [DROP_PTR_W-1:0]             drop_write;
  logic [DROP_PTR_W-1:0]             drop_read;
  logic [DROP_PTR_W:0]               drop_used;
  logic                              drop_send;
  logic [COUNT_W-1:0]                total;        // requested, or sent and not taken
  logic [COUNT_W-1:0]                total_ahead;
  logic [PLACES_W-1:0]               drops_sent;   // sent and not taken

  assign total_ahead = total + COUNT_W'(hreq_valid);
  assign allow = total_ahead < COUNT_W'(WALK_QUEUE) && drop_used == '0;
  assign drop_send = drop_used != '0 && !granted && drops_sent < PLACES_W'(WALK_DISCARDS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_write <= '0;
      drop_read <= '0;
      drop_used <= '0;
      total <= '0;
      drops_sent <= '0;
    end else begin
      if (drop_valid) begin
        drop_write <= drop_write + DROP_PTR_W'(1);
      end
      if (drop_send) begin
        drop_read <= drop_read + DROP_PTR_W'(1);
      end
      drop_used <= drop_used + (DROP_PTR_W+1)'(drop_valid) - (DROP_PTR_W+1)'(drop_send);
      total <= total + COUNT_W'(hreq_valid) - COUNT_W'(wk_taken);
      drops_sent <= drops_sent + PLACES_W'(drop_send) - PLACES_W'(wk_drop_taken);
    end
  end

  for (genvar i = 0; i < DROP_DEPTH; i++) begin : g_drop
    logic              drop_clk;
    logic [DROP_W-1:0] drop_q;

    ibuf_clock_gate u_gate (
      .clk        (clk),
      .enable     (drop_valid && drop_write == DROP_PTR_W'(i)),
      .test_enable(test_enable),
      .gclk       (drop_clk)
    );

    always_ff @(posedge drop_clk) begin
      drop_q <= {drop_vl, drop_first, drop_alloc};
    end

    assign drop_queue[i] = drop_q;
  end

  // WALKER DESCRIPTORS
  // Grants cannot wait, so they always win the walker port and a discard goes in a
  // cycle without a grant.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wk_valid <= 1'b0;
      wk_drop <= 1'b0;
    end else begin
      wk_valid <= granted || drop_send;
      wk_drop <= !granted && drop_send;
    end
  end

  logic wk_clk;

  ibuf_clock_gate u_wk_gate (
    .clk        (clk),
    .enable     (granted || drop_send),
    .test_enable(test_enable),
    .gclk       (wk_clk)
  );

  always_ff @(posedge wk_clk) begin
    if (granted) begin
      {wk_vl, wk_first, wk_bytes} <= granted_entry;
    end else begin
      wk_vl <= drop_queue[drop_read][DROP_W-1 -: VL_W];
      wk_first <= drop_queue[drop_read][7 +: BLK_W];
      wk_bytes <= {drop_queue[drop_read][6:0], 6'd0};
    end
  end

  // INVARIANTS
  assert property (@(posedge clk) disable iff (!rst_n) !grant_valid || granted);
  assert property (@(posedge clk) disable iff (!rst_n) !hreq_valid || !used[SLOTS-1] || granted);
  assert property (@(posedge clk) disable iff (!rst_n)
                   !drop_valid || drop_used < (DROP_PTR_W+1)'(DROP_DEPTH) || drop_send);
  assert property (@(posedge clk) disable iff (!rst_n) total <= COUNT_W'(WALK_QUEUE));
  assert property (@(posedge clk) disable iff (!rst_n) drops_sent <= PLACES_W'(WALK_DISCARDS));

endmodule
