// Check bits, block staging, bank requests and write beats.
module ibuf_write_control
  import ibuf_pkg::*;
(
  input  logic                test_enable,
  input  logic                clk,
  input  logic                rst_n,

  // BEATS FROM THE PARSER
  input  logic                in_valid,
  input  logic                in_sop,
  input  logic                in_eop,
  input  logic                in_odd,
  input  logic                in_store,
  input  logic                in_cut,
  input  logic [DATA_W-1:0]   in_data,

  // ALLOCATION
  output logic                alloc_req,
  output logic                alloc_two,
  output logic                alloc_first,
  input  logic                alloc_gnt,
  input  logic [BLK_W-1:0]    alloc_block,

  // WRITE BEATS
  output logic                wr_valid,
  output logic                wr_beat,
  output logic [BLK_W-1:0]    wr_block,
  output logic [DATA_W-1:0]   wr_data,
  output logic [CHECK_W-1:0]  wr_check,

  // GRANTS SEEN, ONE CYCLE AFTER alloc_gnt
  output logic                grant_seen,
  output logic                grant_first,
  output logic [BLK_W-1:0]    grant_block,

  // PACKET RECORDS
  output logic                cut_done,
  output logic [6:0]          cut_alloc,
  output logic [7:0]          cut_total,     // requests sent up to the packet's last
  output logic                close_done,
  output logic [6:0]          close_alloc,
  output logic [7:0]          close_total,
  output logic                close_overflow
);

  localparam int SLOT_W = CHECK_W + DATA_W;
  localparam int PTR_W = $clog2(STAGE_BLOCKS);
  localparam int COUNT_W = PTR_W + 1;
  localparam int DELAY_W = $clog2(LAUNCH_DELAY);

  // CHECK BITS
  logic [CHECK_W-1:0] in_check;
  logic               e_valid;
  logic               e_sop;
  logic               e_eop;
  logic               e_odd;
  logic               e_store;
  logic               e_cut;
  logic [SLOT_W-1:0]  e_word;

  ibuf_secded_encode u_encode (
    .data (in_data),
    .check(in_check)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
      e_cut <= 1'b0;
    end else begin
      e_valid <= in_valid;
      e_cut <= in_cut;
    end
    e_sop <= in_sop;
    e_eop <= in_eop;
    e_odd <= in_odd;
    e_store <= in_store;
    e_word <= {in_check, in_data};
  end

  // STAGING STATE
  logic [SLOT_W-1:0]       slot_beat0 [STAGE_BLOCKS];
  logic [SLOT_W-1:0]       slot_beat1 [STAGE_BLOCKS];
  logic [STAGE_BLOCKS-1:0] slot_two;
  logic [STAGE_BLOCKS-1:0] slot_first;
  logic [PTR_W-1:0]        fill_ptr;
  logic [PTR_W-1:0]        grant_ptr;
  logic [PTR_W-1:0]        launch_ptr;
  logic [COUNT_W-1:0]      requested;      // asked for, not yet fully launched
  logic                    partial;        // beat 0 of an open block is in fill_ptr
  logic                    packet_over;
  logic [6:0]              packet_reqs;
  logic [7:0]              req_total;
  logic                    launch_second;

  // BLOCK ENTRY
  // A cut drops the open block of the old packet, and a new start beat can
  // take the same slot in the same cycle.
  logic               partial_kept;
  logic [COUNT_W-1:0] taken;
  logic               over_before;
  logic [6:0]         reqs_before;
  logic               want0;
  logic               take0;
  logic               take1;
  logic               overflow_hit;
  logic               complete;
  logic               launch_gnt;
  logic               launch_last;

  assign partial_kept = partial & ~e_cut;
  assign taken = requested + COUNT_W'(partial_kept);
  assign over_before = ~e_sop & packet_over;
  assign reqs_before = e_sop ? 7'd0 : packet_reqs;
  assign want0 = e_valid & ~e_odd & e_store & ~over_before;
  assign take0 = want0 & (taken != COUNT_W'(STAGE_BLOCKS));
  assign overflow_hit = want0 & (taken == COUNT_W'(STAGE_BLOCKS));
  assign take1 = e_valid & e_odd & e_store & ~over_before & partial_kept;
  assign complete = (take0 & e_eop) | take1;
  assign launch_last = (launch_gnt & ~slot_two[launch_ptr]) | launch_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ptr <= '0;
      requested <= '0;
      partial <= 1'b0;
      packet_over <= 1'b0;
      packet_reqs <= 7'd0;
      req_total <= 8'd0;
      alloc_req <= 1'b0;
      alloc_two <= 1'b0;
      alloc_first <= 1'b0;
    end else begin
      requested <= requested + COUNT_W'(complete) - COUNT_W'(launch_last);
      partial <= (partial_kept & ~take1) | (take0 & ~e_eop);
      if (e_valid) begin
        packet_over <= over_before | overflow_hit;
        packet_reqs <= reqs_before + {6'd0, complete};
      end
      if (complete) begin
        fill_ptr <= fill_ptr + 1'b1;
        req_total <= req_total + 8'd1;
      end
      alloc_req <= complete;
      alloc_two <= take1;
      alloc_first <= reqs_before == 7'd0;
    end
  end

  // SLOT DATA
  for (genvar i = 0; i < STAGE_BLOCKS; i++) begin : g_slot
    logic              beat0_clk;
    logic              beat1_clk;
    logic [SLOT_W-1:0] beat0_q;
    logic [SLOT_W-1:0] beat1_q;

    ibuf_clock_gate u_beat0_gate (
      .clk        (clk),
      .enable     (take0 && fill_ptr == PTR_W'(i)),
      .test_enable(test_enable),
      .gclk       (beat0_clk)
    );

    ibuf_clock_gate u_beat1_gate (
      .clk        (clk),
      .enable     (take1 && fill_ptr == PTR_W'(i)),
      .test_enable(test_enable),
      .gclk       (beat1_clk)
    );

    always_ff @(posedge beat0_clk) begin
      beat0_q <= e_word;
    end

    always_ff @(posedge beat1_clk) begin
      beat1_q <= e_word;
    end

    assign slot_beat0[i] = beat0_q;
    assign slot_beat1[i] = beat1_q;
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      slot_two[fill_ptr] <= take1;
      slot_first[fill_ptr] <= reqs_before == 7'd0;
    end
  end

  // PACKET RECORDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_done <= 1'b0;
      close_done <= 1'b0;
    end else begin
      cut_done <= e_cut;
      close_done <= e_valid & e_eop;
    end
    cut_alloc <= packet_reqs;
    cut_total <= req_total;
    close_alloc <= reqs_before + {6'd0, complete};
    close_total <= req_total + {7'd0, complete};
    close_overflow <= over_before | overflow_hit;
  end

  // GRANTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_ptr <= '0;
      grant_seen <= 1'b0;
    end else begin
      if (alloc_gnt) begin
        grant_ptr <= grant_ptr + 1'b1;
      end
      grant_seen <= alloc_gnt;
    end
    grant_first <= slot_first[grant_ptr];
    grant_block <= alloc_block;
  end

  // LAUNCH DELAY
  // The block number of a grant is written into a ring at the current phase
  // and read back LAUNCH_DELAY cycles later, when the phase has come round.
  logic [LAUNCH_DELAY-1:0] gnt_delay;
  logic [DELAY_W-1:0]      phase;
  logic [BLK_W-1:0]        delay_block [LAUNCH_DELAY];

  assign launch_gnt = gnt_delay[LAUNCH_DELAY-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gnt_delay <= '0;
      phase <= '0;
    end else begin
      gnt_delay <= {gnt_delay[LAUNCH_DELAY-2:0], alloc_gnt};
      phase <= (phase == DELAY_W'(LAUNCH_DELAY - 1)) ? '0 : phase + 1'b1;
    end
  end

  for (genvar i = 0; i < LAUNCH_DELAY; i++) begin : g_delay
    logic             delay_clk;
    logic [BLK_W-1:0] block_q;

    ibuf_clock_gate u_delay_gate (
      .clk        (clk),
      .enable     (alloc_gnt && phase == DELAY_W'(i)),
      .test_enable(test_enable),
      .gclk       (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
      block_q <= alloc_block;
    end

    assign delay_block[i] = block_q;
  end

  // LAUNCH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_ptr <= '0;
      launch_second <= 1'b0;
      wr_valid <= 1'b0;
      wr_beat <= 1'b0;
    end else begin
      launch_second <= launch_gnt & slot_two[launch_ptr];
      if (launch_last) begin
        launch_ptr <= launch_ptr + 1'b1;
      end
      wr_valid <= launch_gnt | launch_second;
      wr_beat <= ~launch_gnt & launch_second;
    end
  end

  logic beat_clk;

  ibuf_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (launch_gnt || launch_second),
    .test_enable(test_enable),
    .gclk       (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    {wr_check, wr_data} <= launch_gnt ? slot_beat0[launch_ptr] : slot_beat1[launch_ptr];
  end

  always_ff @(posedge clk) begin
    if (launch_gnt) begin
      wr_block <= delay_block[phase];
    end
  end

  // INVARIANTS
  logic [COUNT_W-1:0] asking;              // requested, not yet granted

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      asking <= '0;
    end else begin
      asking <= asking + COUNT_W'(complete) - COUNT_W'(alloc_gnt);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(launch_gnt && launch_second));
  assert property (@(posedge clk) disable iff (!rst_n) !(e_valid && e_odd && e_store && !over_before && !partial_kept));
  assert property (@(posedge clk) disable iff (!rst_n) !(alloc_gnt && asking == '0));
  assert property (@(posedge clk) disable iff (!rst_n) !(launch_gnt && requested == '0));

endmodule
