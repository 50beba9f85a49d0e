// Packet outcome, counter pulses and end records released once every block has its grant.
module ibuf_packet_end
  import ibuf_pkg::*;
(
  input  logic                test_enable,
  input  logic                clk,
  input  logic                rst_n,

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
  logic [1:0] blockless_pushes;
  logic       take_blockless;

  assign blockless_pushes = {1'b0, cut_blockless} + {1'b0, close_blockless};
  assign take_blockless = blockless_queued != 3'd0;
  assign take_ordered = ready & ~take_blockless;

  always_ff @(posedge clk) begin
    if (cut_blockless) begin
      blockless_records[blockless_write_ptr] <= cut_ending;
    end
    if (close_blockless) begin
      blockless_records[cut_blockless ? blockless_write_ptr + 2'd1 : blockless_write_ptr] <= close_ending;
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

endmodule
