// Packet outcome, counter pulses, and end and flow-control records released in link order.
module ibuf_packet_end
  import ibuf_pkg::*;
(
  input  logic                test_enable,
  input  logic                clk,
  input  logic                rst_n,
  input  logic                restart,        // receive side in reset

  // PARSER CONTEXT, STAGE 1
  input  logic [VL_W-1:0]     p_vl,
  input  logic [OPORT_W-1:0]  p_oport,
  input  logic                p_length_ok,
  input  logic [6:0]          p_blocks,
  input  logic [BYTES_W-1:0]  p_bytes,
  input  logic                p_icrc,
  input  logic [VL_W-1:0]     p_cut_vl,
  input  logic [6:0]          p_cut_blocks,
  input  logic [OPORT_W-1:0]  p_cut_oport,

  // WRITE CONTROL RECORDS, STAGE 3
  input  logic                cut_done,
  input  logic [6:0]          cut_alloc,
  input  logic [7:0]          cut_total,
  input  logic                close_done,
  input  logic [6:0]          close_alloc,
  input  logic [7:0]          close_total,
  input  logic                close_overflow,

  // CRC VERDICT, STAGE 4
  input  logic                crc_done,
  input  logic                vcrc_ok,
  input  logic                icrc_ok,

  // GOOD FLOW-CONTROL PACKET, STAGE 2
  input  logic                fc_in_valid,
  input  logic [VL_W-1:0]     fc_in_vl,
  input  logic [11:0]         fc_in_fctbs,

  // GRANTS
  input  logic                grant_seen,
  input  logic                grant_first,
  input  logic [BLK_W-1:0]    grant_block,

  // TO THE QUEUES
  output logic                end_valid,
  output logic                end_commit,
  output logic [VL_W-1:0]     end_vl,
  output logic [6:0]          end_blocks,
  output logic [6:0]          end_alloc,
  output logic [BLK_W-1:0]    end_first,
  output logic [BYTES_W-1:0]  end_bytes,
  output logic [OPORT_W-1:0]  end_oport,
  output logic                fc_valid,
  output logic [VL_W-1:0]     fc_vl,
  output logic [11:0]         fc_fctbs,
  output logic                count_good,
  output logic                count_crc,
  output logic                count_length,
  output logic                count_cut,
  output logic                count_overflow
);

  localparam int END_DEPTH = 16;

  typedef struct packed {
    logic                commit;
    logic [VL_W-1:0]     vl;
    logic [6:0]          blocks;
    logic [6:0]          alloc;
    logic [BYTES_W-1:0]  bytes;
    logic [OPORT_W-1:0]  oport;
  } ending_t;

  // CONTEXT DELAY TO THE VERDICT
  typedef struct packed {
    logic [VL_W-1:0]     vl;
    logic [OPORT_W-1:0]  oport;
    logic                length_ok;
    logic [6:0]          blocks;
    logic [BYTES_W-1:0]  bytes;
    logic                icrc;
    logic [VL_W-1:0]     cut_vl;
    logic [6:0]          cut_blocks;
    logic [OPORT_W-1:0]  cut_oport;
  } context_t;

  context_t context_in;
  context_t context_2;
  context_t context_3;
  context_t context_4;

  assign context_in.vl = p_vl;
  assign context_in.oport = p_oport;
  assign context_in.length_ok = p_length_ok;
  assign context_in.blocks = p_blocks;
  assign context_in.bytes = p_bytes;
  assign context_in.icrc = p_icrc;
  assign context_in.cut_vl = p_cut_vl;
  assign context_in.cut_blocks = p_cut_blocks;
  assign context_in.cut_oport = p_cut_oport;

  always_ff @(posedge clk) begin
    context_2 <= context_in;
    context_3 <= context_2;
    context_4 <= context_3;
  end

  logic       cut_4;
  logic [6:0] cut_alloc_4;
  logic [7:0] cut_total_4;
  logic       close_4;
  logic [6:0] close_alloc_4;
  logic [7:0] close_total_4;
  logic       close_overflow_4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_4 <= 1'b0;
      close_4 <= 1'b0;
    end else begin
      cut_4 <= cut_done;
      close_4 <= close_done;
    end
    cut_alloc_4 <= cut_alloc;
    cut_total_4 <= cut_total;
    close_alloc_4 <= close_alloc;
    close_total_4 <= close_total;
    close_overflow_4 <= close_overflow;
  end

  // OUTCOME
  // Faults of the packet itself rank first: length, then CRC, then overflow.
  logic    crc_good;
  logic    commit;
  ending_t cut_ending;
  ending_t close_ending;

  assign crc_good = vcrc_ok & (~context_4.icrc | icrc_ok);
  assign commit = context_4.length_ok & crc_good & ~close_overflow_4;

  assign cut_ending.commit = 1'b0;
  assign cut_ending.vl = context_4.cut_vl;
  assign cut_ending.blocks = context_4.cut_blocks;
  assign cut_ending.alloc = cut_alloc_4;
  assign cut_ending.bytes = {cut_alloc_4, 6'd0};
  assign cut_ending.oport = context_4.cut_oport;

  assign close_ending.commit = commit;
  assign close_ending.vl = context_4.vl;
  assign close_ending.blocks = context_4.blocks;
  assign close_ending.alloc = close_alloc_4;
  assign close_ending.bytes = commit ? context_4.bytes : {close_alloc_4, 6'd0};
  assign close_ending.oport = context_4.oport;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_good <= 1'b0;
      count_crc <= 1'b0;
      count_length <= 1'b0;
      count_cut <= 1'b0;
      count_overflow <= 1'b0;
    end else begin
      count_good <= close_4 & commit;
      count_crc <= close_4 & context_4.length_ok & ~crc_good;
      count_length <= close_4 & ~context_4.length_ok;
      count_cut <= cut_4;
      count_overflow <= close_4 & context_4.length_ok & crc_good & close_overflow_4;
    end
  end

  // END QUEUES
  // Records with blocks wait in order for their grants. Records without a
  // block need no grant and take a short queue of their own that goes first,
  // so that packets dropped while staging is full cannot fill the ordered
  // queue. A cut record and the close of a one-beat packet can arrive in the
  // same cycle, so each queue takes two writes a cycle, the cut first.
  localparam int BLOCKLESS_DEPTH = 4;

  logic       cut_ordered;
  logic       close_ordered;
  logic       cut_blockless;
  logic       close_blockless;

  assign cut_ordered = cut_4 & (cut_alloc_4 != 7'd0);
  assign close_ordered = close_4 & (close_alloc_4 != 7'd0);
  assign cut_blockless = cut_4 & (cut_alloc_4 == 7'd0);
  assign close_blockless = close_4 & (close_alloc_4 == 7'd0);

  // ORDERED QUEUE
  // Every entry compares its own total with the grant count, and the flag is
  // registered, so the pop decision is a one-bit select. A flag is cleared in
  // the cycle its entry is written, since its compare still saw the old record.
  ending_t              endings [END_DEPTH];
  logic [7:0]           totals [END_DEPTH];    // requests sent up to the packet's last
  logic [END_DEPTH-1:0] granted;
  logic [END_DEPTH-1:0] cut_write;
  logic [END_DEPTH-1:0] close_write;
  logic [END_DEPTH-1:0] read_select;       // one-hot read pointer
  logic [3:0]           write_ptr;
  logic [4:0]           queued;
  logic [1:0]           pushes;
  ending_t              head;
  logic [7:0]           grants;
  logic [7:0]           grant_margin [END_DEPTH];
  logic                 ready;
  logic                 take_ordered;

  assign pushes = {1'b0, cut_ordered} + {1'b0, close_ordered};
  assign ready = (queued != 5'd0) & (|(granted & read_select));

  always_comb begin
    head = '0;
    for (int i = 0; i < END_DEPTH; i++) begin
      head = head | (read_select[i] ? endings[i] : '0);
    end
  end

  always_comb begin
    for (int i = 0; i < END_DEPTH; i++) begin
      cut_write[i] = cut_ordered & (write_ptr == 4'(i));
      close_write[i] = close_ordered & ((cut_ordered ? write_ptr + 4'd1 : write_ptr) == 4'(i));
      grant_margin[i] = grants - totals[i];
    end
  end

  for (genvar i = 0; i < END_DEPTH; i++) begin : g_record
    logic       record_clk;
    ending_t    ending_q;
    logic [7:0] total_q;

    ibuf_clock_gate u_gate (
      .clk        (clk),
      .enable     (cut_write[i] || close_write[i]),
      .test_enable(test_enable),
      .gclk       (record_clk)
    );

    always_ff @(posedge record_clk) begin
      ending_q <= cut_write[i] ? cut_ending : close_ending;
      total_q <= cut_write[i] ? cut_total_4 : close_total_4;
    end

    assign endings[i] = ending_q;
    assign totals[i] = total_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= '0;
    end else begin
      for (int i = 0; i < END_DEPTH; i++) begin
        granted[i] <= ~cut_write[i] & ~close_write[i] & ~grant_margin[i][7];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 4'd0;
      read_select <= END_DEPTH'(1);
      queued <= 5'd0;
      grants <= 8'd0;
    end else begin
      write_ptr <= write_ptr + {2'd0, pushes};
      if (take_ordered) begin
        read_select <= {read_select[END_DEPTH-2:0], read_select[END_DEPTH-1]};
      end
      queued <= queued + {3'd0, pushes} - {4'd0, take_ordered};
      if (grant_seen) begin
        grants <= grants + 8'd1;
      end
    end
  end

  // BLOCKLESS QUEUE
  ending_t    blockless_records [BLOCKLESS_DEPTH];
  logic [1:0] blockless_write_ptr;
  logic [1:0] blockless_read_ptr;
  logic [2:0] blockless_queued;
  logic       cut_folded;
  logic       close_folded;
  logic       cut_queued;
  logic       close_queued;
  logic [1:0] blockless_pushes;
  logic       ordered_held;
  logic       take_blockless;

  assign cut_queued = cut_blockless & ~cut_folded;
  assign close_queued = close_blockless & ~close_folded;
  assign blockless_pushes = {1'b0, cut_queued} + {1'b0, close_queued};
  assign take_blockless = blockless_queued != 3'd0;
  assign take_ordered = ready & ~take_blockless & ~ordered_held;

  always_ff @(posedge clk) begin
    if (cut_queued) begin
      blockless_records[blockless_write_ptr] <= cut_ending;
    end
    if (close_queued) begin
      blockless_records[cut_queued ? blockless_write_ptr + 2'd1 : blockless_write_ptr] <= close_ending;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blockless_write_ptr <= 2'd0;
      blockless_read_ptr <= 2'd0;
      blockless_queued <= 3'd0;
    end else begin
      blockless_write_ptr <= blockless_write_ptr + blockless_pushes;
      if (take_blockless) begin
        blockless_read_ptr <= blockless_read_ptr + 2'd1;
      end
      blockless_queued <= blockless_queued + {1'b0, blockless_pushes} - {2'd0, take_blockless};
    end
  end

  // FLOW-CONTROL RECORDS
  // A flow-control packet loads ABR, so on its VL it must reach the credits after
  // the end records of the packets ahead of it on the link and before those
  // behind it. It is brought to stage 4, where the records of earlier packets (a
  // cut by its own start beat included) are pushed in the same cycle or before,
  // and waits in its VL's slot with the ordered push count. The ordered head is
  // held while a waiting packet marks it. A record without blocks that arrives
  // behind a waiting packet of its VL is folded into that packet's FCTBS rather
  // than queued, because such records keep coming while the ordered queue waits
  // out a free-list rebuild. A newer packet of the VL replaces the waiting one,
  // since its load overwrites everything the older one did. A receive reset
  // drops every waiting packet, because the VLs must wait for a new one.
  logic            fc_3;
  logic [VL_W-1:0] fc_vl_3;
  logic [11:0]     fc_fctbs_3;
  logic            fc_4;
  logic [VL_W-1:0] fc_vl_4;
  logic [11:0]     fc_fctbs_4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fc_3 <= 1'b0;
      fc_4 <= 1'b0;
    end else begin
      fc_3 <= fc_in_valid;
      fc_4 <= fc_3;
    end
    fc_vl_3 <= fc_in_vl;
    fc_fctbs_3 <= fc_in_fctbs;
    fc_vl_4 <= fc_vl_3;
    fc_fctbs_4 <= fc_fctbs_3;
  end

  logic [4:0] ordered_pushed;       // modulo 32, twice the ordered depth
  logic [4:0] ordered_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ordered_pushed <= 5'd0;
      ordered_taken <= 5'd0;
    end else begin
      ordered_pushed <= ordered_pushed + 5'(pushes);
      if (take_ordered) begin
        ordered_taken <= ordered_taken + 5'd1;
      end
    end
  end

  logic [DATA_VLS-1:0]       waiting;
  logic [DATA_VLS-1:0][11:0] waiting_fctbs;
  logic [DATA_VLS-1:0][4:0]  waiting_mark;
  logic [DATA_VLS-1:0]       due;             // every earlier record has left
  logic [DATA_VLS-1:0]       leaving;
  logic [VL_W-1:0]           leaving_vl;
  logic                      leaving_any;

  always_comb begin
    ordered_held = 1'b0;
    for (int v = 0; v < DATA_VLS; v++) begin
      due[v] = waiting[v] & (waiting_mark[v] == ordered_taken);
      ordered_held = ordered_held | due[v];
    end
  end

  // ARRIVAL ORDER
  // Slots that are due together leave oldest first, so packets of different VLs
  // keep their link order. older[v][w] is set while slot v holds the older packet.
  logic [DATA_VLS-1:0][DATA_VLS-1:0] older;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= '0;
    end else if (fc_4) begin
      for (int v = 0; v < DATA_VLS; v++) begin
        older[v][fc_vl_4] <= waiting[v] && fc_vl_4 != VL_W'(v);
        older[fc_vl_4][v] <= 1'b0;
      end
    end
  end

  // One packet leaves per cycle, once the blockless queue holds nothing older.
  always_comb begin
    leaving = '0;
    leaving_any = 1'b0;
    leaving_vl = '0;
    for (int v = 0; v < DATA_VLS; v++) begin
      logic blocked;
      blocked = 1'b0;
      for (int w = 0; w < DATA_VLS; w++) begin
        blocked = blocked | (due[w] & older[w][v]);
      end
      if (due[v] && !blocked && blockless_queued == 3'd0) begin
        leaving[v] = 1'b1;
      end
    end
    for (int v = 0; v < DATA_VLS; v++) begin
      if (leaving[v]) begin
        leaving_any = 1'b1;
        leaving_vl = leaving_vl | VL_W'(v);
      end
    end
  end

  assign cut_folded = cut_blockless & waiting[context_4.cut_vl] & ~leaving[context_4.cut_vl];
  assign close_folded = close_blockless & waiting[context_4.vl] & ~leaving[context_4.vl];

  // Each slot adds the blocks of every blockless record of its VL, waiting or not,
  // so the leave decision stays off the adder. A slot is read only while it waits,
  // and a leaving slot stops waiting at this edge, so the extra sums are never
  // seen. The blocks of a cycle are summed a stage early from the stage 3 records.
  logic [DATA_VLS-1:0][7:0] fold_blocks;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_blocks <= '0;
    end else begin
      for (int v = 0; v < DATA_VLS; v++) begin
        logic [7:0] cut_part;
        logic [7:0] close_part;
        cut_part = (cut_done && cut_alloc == 7'd0 && context_3.cut_vl == VL_W'(v)) ? 8'(context_3.cut_blocks) : 8'd0;
        close_part = (close_done && close_alloc == 7'd0 && context_3.vl == VL_W'(v)) ? 8'(context_3.blocks) : 8'd0;
        fold_blocks[v] <= cut_part + close_part;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < DATA_VLS; v++) begin
      if (fc_4 && fc_vl_4 == VL_W'(v)) begin
        waiting_fctbs[v] <= fc_fctbs_4;
        waiting_mark[v] <= ordered_pushed + 5'(pushes);
      end else begin
        waiting_fctbs[v] <= waiting_fctbs[v] + 12'(fold_blocks[v]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
      fc_valid <= 1'b0;
    end else begin
      for (int v = 0; v < DATA_VLS; v++) begin
        if (restart) begin
          waiting[v] <= 1'b0;
        end else if (fc_4 && fc_vl_4 == VL_W'(v)) begin
          waiting[v] <= 1'b1;
        end else if (leaving[v]) begin
          waiting[v] <= 1'b0;
        end
      end
      fc_valid <= leaving_any && !restart;
    end
  end

  always_ff @(posedge clk) begin
    if (leaving_any) begin
      fc_vl <= leaving_vl;
      fc_fctbs <= waiting_fctbs[leaving_vl];
    end
  end

  // FIRST BLOCKS
  logic [BLK_W-1:0] firsts [END_DEPTH];
  logic [3:0]       first_write_ptr;
  logic [3:0]       first_read_ptr;

  always_ff @(posedge clk) begin
    if (grant_seen && grant_first) begin
      firsts[first_write_ptr] <= grant_block;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_write_ptr <= 4'd0;
      first_read_ptr <= 4'd0;
    end else begin
      if (grant_seen && grant_first) begin
        first_write_ptr <= first_write_ptr + 4'd1;
      end
      if (take_ordered) begin
        first_read_ptr <= first_read_ptr + 4'd1;
      end
    end
  end

  // END OUTPUT
  ending_t chosen;

  assign chosen = take_blockless ? blockless_records[blockless_read_ptr] : head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
      end_commit <= 1'b0;
      end_vl <= '0;
      end_blocks <= 7'd0;
      end_alloc <= 7'd0;
      end_first <= '0;
      end_bytes <= '0;
      end_oport <= '0;
    end else begin
      end_valid <= take_blockless | take_ordered;
      if (take_blockless || take_ordered) begin
        end_commit <= chosen.commit;
        end_vl <= chosen.vl;
        end_blocks <= chosen.blocks;
        end_alloc <= chosen.alloc;
        end_first <= take_blockless ? '0 : firsts[first_read_ptr];
        end_bytes <= chosen.bytes;
        end_oport <= chosen.oport;
      end
    end
  end

  // INVARIANTS
  assert property (@(posedge clk) disable iff (!rst_n) queued + {3'd0, pushes} - {4'd0, take_ordered} <= 5'(END_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) blockless_queued + {1'b0, blockless_pushes} - {2'd0, take_blockless} <= 3'(BLOCKLESS_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) !(take_ordered && first_read_ptr == first_write_ptr));
  assert property (@(posedge clk) disable iff (!rst_n) close_4 == crc_done);
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(leaving));

  for (genvar v = 0; v < DATA_VLS; v++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     fold_blocks[v] == ((cut_blockless && context_4.cut_vl == VL_W'(v)) ? 8'(context_4.cut_blocks) : 8'd0)
                                       + ((close_blockless && context_4.vl == VL_W'(v)) ? 8'(context_4.blocks) : 8'd0));
  end

endmodule
