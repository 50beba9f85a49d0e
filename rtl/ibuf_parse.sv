// Packet framing, start-beat fields and the flow-control packet check.
module ibuf_parse
  import ibuf_pkg::*;
  import ibuf_crc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 restart,        // receive side in reset, FIFO held
  input  logic                 in_valid,
  input  logic [DATA_W+13:0]   in_word,        // {sop, eop, end, flow, oport, data}

  // BEATS OF STORED PACKETS
  output logic                 p_valid,
  output logic                 p_sop,
  output logic                 p_eop,
  output logic [4:0]           p_end,
  output logic [DATA_W-1:0]    p_data,
  output logic                 p_first,        // beat 0 of the packet
  output logic                 p_second,       // beat 1 of the packet
  output logic                 p_odd,          // second beat of a block
  output logic                 p_store,        // within MAX_PKT_BLOCKS
  output logic [31:0]          p_keep_vcrc,    // bytes inside the VCRC
  output logic [31:0]          p_keep_icrc,    // bytes inside the ICRC
  output logic [1:0]           p_lnh,

  // PACKET CONTEXT AT THE END BEAT
  output logic [VL_W-1:0]      p_vl,
  output logic [OPORT_W-1:0]   p_oport,
  output logic                 p_length_ok,
  output logic [6:0]           p_blocks,       // blocks received
  output logic [BYTES_W-1:0]   p_bytes,        // 4 * PktLen + 2

  // OPEN PACKET CUT BEFORE THIS BEAT
  output logic                 p_cut,
  output logic [VL_W-1:0]      p_cut_vl,
  output logic [6:0]           p_cut_blocks,
  output logic [OPORT_W-1:0]   p_cut_oport,

  // COUNTS AND FLOW CONTROL
  output logic                 vl_drop,
  output logic                 fc_valid,
  output logic [VL_W-1:0]      fc_vl,
  output logic [11:0]          fc_fctbs,
  output logic                 fc_good,
  output logic                 fc_bad
);

  localparam logic [32*256-1:0] VCRC_ROWS = crc_beat_rows(VCRC_POLY);
  localparam logic [15:0] LPCRC_START = 16'(crc_zeros(VCRC_INIT, VCRC_POLY, 6));

  // BEAT FIELDS
  logic                 in_sop;
  logic                 in_eop;
  logic [4:0]           in_end;
  logic                 in_flow;
  logic [OPORT_W-1:0]   in_oport;
  logic [DATA_W-1:0]    in_data;

  assign in_sop = in_word[DATA_W+13];
  assign in_eop = in_word[DATA_W+12];
  assign in_end = in_word[DATA_W+11:DATA_W+7];
  assign in_flow = in_word[DATA_W+6];
  assign in_oport = in_word[DATA_W+5:DATA_W];
  assign in_data = in_word[DATA_W-1:0];

  // START BEAT FIELDS
  logic [3:0]  start_vl;
  logic [1:0]  start_lnh;
  logic [10:0] start_length;
  logic        start_vl_ok;

  assign start_vl = in_data[7:4];
  assign start_lnh = in_data[9:8];
  assign start_length = {in_data[34:32], in_data[47:40]};
  assign start_vl_ok = start_vl < 4'(DATA_VLS);

  // OPEN PACKET
  logic                 open;
  logic                 open_kept;
  logic [VL_W-1:0]      open_vl;
  logic [1:0]           open_lnh;
  logic [10:0]          open_length;
  logic [OPORT_W-1:0]   open_oport;
  logic [7:0]           next_index;

  // BEAT CLASSES
  logic       live;
  logic       data_beat;
  logic       flow_beat;
  logic       start;
  logic       follow;
  logic       kept;
  logic       cut_now;
  logic [7:0] index;
  logic [10:0] length;
  logic [1:0] lnh;
  logic [7:0] index_next;
  logic [7:0] cut_blocks;

  assign live = in_valid & ~restart;
  assign data_beat = live & ~in_flow;
  assign flow_beat = live & in_flow;
  assign start = data_beat & in_sop;
  assign follow = data_beat & ~in_sop & open;
  assign kept = (start & start_vl_ok) | (follow & open_kept);
  assign cut_now = open & open_kept & (restart | (live & in_sop));
  assign index = start ? 8'd0 : next_index;
  assign length = start ? start_length : open_length;
  assign lnh = start ? start_lnh : open_lnh;
  assign index_next = (index == 8'd255) ? 8'd255 : index + 8'd1;
  assign cut_blocks = {1'b0, next_index[7:1]} + {7'd0, next_index[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      open_kept <= 1'b0;
      next_index <= 8'd0;
    end else if (restart) begin
      open <= 1'b0;
    end else if (start) begin
      open <= ~in_eop;
      open_kept <= start_vl_ok;
      next_index <= 8'd1;
    end else if (flow_beat && in_sop) begin
      open <= 1'b0;
    end else if (follow) begin
      open <= ~in_eop;
      next_index <= index_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      open_vl <= start_vl[VL_W-1:0];
      open_lnh <= start_lnh;
      open_length <= start_length;
      open_oport <= in_oport;
    end
  end

  // BEAT OUTPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
      p_cut <= 1'b0;
      vl_drop <= 1'b0;
    end else begin
      p_valid <= kept;
      p_cut <= cut_now;
      vl_drop <= start & ~start_vl_ok;
    end
  end

  always_ff @(posedge clk) begin
    p_sop <= start;
    p_eop <= in_eop;
    p_end <= in_end;
    p_data <= in_data;
    p_first <= index == 8'd0;
    p_second <= index == 8'd1;
    p_odd <= index[0];
    p_store <= index < 8'(2 * MAX_PKT_BLOCKS);
    p_lnh <= lnh;
    for (int j = 0; j < 32; j++) begin
      p_keep_vcrc[j] <= ~in_eop | (5'(j) <= in_end);
      p_keep_icrc[j] <= ~in_eop | (6'(j + 2) <= {1'b0, in_end});
    end
  end

  // END BEAT CONTEXT
  // A length that matches 4 * PktLen + 2 ends at beat PktLen[10:3] with last
  // byte offset {PktLen[2:0], 01}, so no adder is needed.
  always_ff @(posedge clk) begin
    p_vl <= start ? start_vl[VL_W-1:0] : open_vl;
    p_oport <= start ? in_oport : open_oport;
    p_length_ok <= (index == length[10:3])
                   & (in_end == {length[2:0], 2'b01})
                   & (length <= 11'((MAX_PKT_BYTES - 2) / 4));
    p_blocks <= (index[7:1] == 7'd127) ? 7'd127 : index[7:1] + 7'd1;
    p_bytes <= {length, 2'b10};
    p_cut_vl <= open_vl;
    p_cut_oport <= open_oport;
    p_cut_blocks <= cut_blocks[7] ? 7'd127 : cut_blocks[6:0];
  end

  // FLOW-CONTROL PACKET
  // The six bytes are right-aligned in the beat map, since leading zeros
  // leave a register started at zero unchanged.
  logic [3:0]  fc_op_in;
  logic [3:0]  fc_vl_in;
  logic        fc_form_in;
  logic [15:0] fc_syndrome_in;
  logic        fc_seen;
  logic        fc_form;
  logic [15:0] fc_syndrome;
  logic [VL_W-1:0] fc_vl_early;
  logic [11:0] fc_fctbs_early;
  logic        fc_pass;

  assign fc_op_in = in_data[7:4];
  assign fc_vl_in = in_data[23:20];
  assign fc_form_in = in_sop & in_eop & (in_end == 5'd5) & (fc_op_in <= 4'd1) & (fc_vl_in < 4'(DATA_VLS));

  always_comb begin
    for (int o = 0; o < 16; o++) begin
      fc_syndrome_in[o] = LPCRC_START[o] ^ (^(in_data[47:0] & VCRC_ROWS[256*o+208 +: 48]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fc_seen <= 1'b0;
    end else begin
      fc_seen <= flow_beat;
    end
    fc_form <= fc_form_in;
    fc_syndrome <= fc_syndrome_in;
    fc_vl_early <= fc_vl_in[VL_W-1:0];
    fc_fctbs_early <= {in_data[3:0], in_data[15:8]};
  end

  assign fc_pass = fc_form & (fc_syndrome == VCRC_RESIDUE[15:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fc_valid <= 1'b0;
      fc_bad <= 1'b0;
    end else begin
      fc_valid <= fc_seen & fc_pass;
      fc_bad <= fc_seen & ~fc_pass;
    end
  end

  assign fc_good = fc_valid;

  always_ff @(posedge clk) begin
    fc_vl <= fc_vl_early;
    fc_fctbs <= fc_fctbs_early;
  end

endmodule
