// Receive front end and packet pipeline of one port.
module ibuf_ingress
  import ibuf_pkg::*;
(
  input  logic                 test_enable,       // scan_en
  input  logic                 core_clk,
  input  logic                 rx_clk,
  input  logic                 core_rst_n,        // raw
  input  logic                 rx_rst_n,          // raw
  input  logic                 core_rst_sync_n,

  // SOUTH PINS ON RX_CLK
  input  logic                 link_valid,
  input  logic                 link_sop,
  input  logic                 link_eop,
  input  logic [4:0]           link_end,
  input  logic                 link_flow,
  input  logic [OPORT_W-1:0]   link_oport,
  input  logic [DATA_W-1:0]    link_data,

  // ALLOCATION AND WRITE BEATS
  output logic                 alloc_req,
  output logic                 alloc_two,
  output logic                 alloc_first,
  input  logic                 alloc_gnt,
  input  logic [BLK_W-1:0]     alloc_block,
  output logic                 wr_valid,
  output logic                 wr_beat,
  output logic [BLK_W-1:0]     wr_block,
  output logic [DATA_W-1:0]    wr_data,
  output logic [CHECK_W-1:0]   wr_check,

  // TO THE QUEUES
  output logic                 end_valid,
  output logic                 end_commit,
  output logic [VL_W-1:0]      end_vl,
  output logic [6:0]           end_blocks,
  output logic [6:0]           end_alloc,
  output logic [BLK_W-1:0]     end_first,
  output logic [BYTES_W-1:0]   end_bytes,
  output logic [OPORT_W-1:0]   end_oport,
  output logic                 fc_valid,
  output logic [VL_W-1:0]      fc_vl,
  output logic [11:0]          fc_fctbs,
  output logic [7:0]           count_inc,
  output logic                 link_restart
);

  localparam int WORD_W = DATA_W + 14;

  // RECEIVE FRONT END
  logic              rx_run;
  logic              rx_beat_valid;
  logic [WORD_W-1:0] rx_beat_word;

  ibuf_rx_capture #(
    .WORD_W(WORD_W)
  ) u_capture (
    .clk       (rx_clk),
    .rx_rst_n  (rx_rst_n),
    .core_rst_n(core_rst_n),
    .link_valid(link_valid),
    .link_sop  (link_sop),
    .link_eop  (link_eop),
    .link_end  (link_end),
    .link_flow (link_flow),
    .link_oport(link_oport),
    .link_data (link_data),
    .run       (rx_run),
    .beat_valid(rx_beat_valid),
    .beat_word (rx_beat_word)
  );

  // RECEIVE RESET IN THE CORE DOMAIN
  logic rx_rst_core_n;
  logic core_run;

  ibuf_reset_sync u_rx_reset_sync (
    .clk   (core_clk),
    .arst_n(rx_rst_n),
    .rst_n (rx_rst_core_n)
  );

  assign core_run = core_rst_sync_n & rx_rst_core_n;

  always_ff @(posedge core_clk) begin
    link_restart <= ~rx_rst_core_n;
  end

  // CLOCK CROSSING
  logic              fifo_valid;
  logic [WORD_W-1:0] fifo_word;

  ibuf_rx_fifo #(
    .WIDTH(WORD_W)
  ) u_fifo (
    .test_enable(test_enable),
    .wr_clk     (rx_clk),
    .wr_run     (rx_run),
    .wr_valid   (rx_beat_valid),
    .wr_data    (rx_beat_word),
    .rd_clk     (core_clk),
    .rd_run     (core_run),
    .rd_valid   (fifo_valid),
    .rd_data    (fifo_word)
  );

  // PARSE
  logic                p_valid;
  logic                p_sop;
  logic                p_eop;
  logic [4:0]          p_end;
  logic [DATA_W-1:0]   p_data;
  logic                p_first;
  logic                p_second;
  logic                p_odd;
  logic                p_store;
  logic [31:0]         p_keep_vcrc;
  logic [31:0]         p_keep_icrc;
  logic [1:0]          p_lnh;
  logic [VL_W-1:0]     p_vl;
  logic [OPORT_W-1:0]  p_oport;
  logic                p_length_ok;
  logic [6:0]          p_blocks;
  logic [BYTES_W-1:0]  p_bytes;
  logic                p_cut;
  logic [VL_W-1:0]     p_cut_vl;
  logic [6:0]          p_cut_blocks;
  logic [OPORT_W-1:0]  p_cut_oport;
  logic                vl_drop;
  logic                fc_parsed;
  logic [VL_W-1:0]     fc_parsed_vl;
  logic [11:0]         fc_parsed_fctbs;
  logic                fc_good;
  logic                fc_bad;

  ibuf_parse u_parse (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .restart     (link_restart),
    .in_valid    (fifo_valid),
    .in_word     (fifo_word),
    .p_valid     (p_valid),
    .p_sop       (p_sop),
    .p_eop       (p_eop),
    .p_end       (p_end),
    .p_data      (p_data),
    .p_first     (p_first),
    .p_second    (p_second),
    .p_odd       (p_odd),
    .p_store     (p_store),
    .p_keep_vcrc (p_keep_vcrc),
    .p_keep_icrc (p_keep_icrc),
    .p_lnh       (p_lnh),
    .p_vl        (p_vl),
    .p_oport     (p_oport),
    .p_length_ok (p_length_ok),
    .p_blocks    (p_blocks),
    .p_bytes     (p_bytes),
    .p_cut       (p_cut),
    .p_cut_vl    (p_cut_vl),
    .p_cut_blocks(p_cut_blocks),
    .p_cut_oport (p_cut_oport),
    .vl_drop     (vl_drop),
    .fc_valid    (fc_parsed),
    .fc_vl       (fc_parsed_vl),
    .fc_fctbs    (fc_parsed_fctbs),
    .fc_good     (fc_good),
    .fc_bad      (fc_bad)
  );

  // CRC CHECK
  logic crc_done;
  logic vcrc_ok;
  logic icrc_ok;

  ibuf_crc_check u_crc (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .in_valid    (p_valid),
    .in_first    (p_first),
    .in_second   (p_second),
    .in_eop      (p_eop),
    .in_end      (p_end),
    .in_lnh      (p_lnh),
    .in_keep_vcrc(p_keep_vcrc),
    .in_keep_icrc(p_keep_icrc),
    .in_data     (p_data),
    .done        (crc_done),
    .vcrc_ok     (vcrc_ok),
    .icrc_ok     (icrc_ok)
  );

  // STAGING AND WRITES
  logic               grant_seen;
  logic               grant_first;
  logic [BLK_W-1:0]   grant_block;
  logic               cut_done;
  logic [6:0]         cut_alloc;
  logic [7:0]         cut_total;
  logic               close_done;
  logic [6:0]         close_alloc;
  logic [7:0]         close_total;
  logic               close_overflow;

  ibuf_write_control u_write (
    .test_enable   (test_enable),
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .in_valid      (p_valid),
    .in_sop        (p_sop),
    .in_eop        (p_eop),
    .in_odd        (p_odd),
    .in_store      (p_store),
    .in_cut        (p_cut),
    .in_data       (p_data),
    .alloc_req     (alloc_req),
    .alloc_two     (alloc_two),
    .alloc_first   (alloc_first),
    .alloc_gnt     (alloc_gnt),
    .alloc_block   (alloc_block),
    .wr_valid      (wr_valid),
    .wr_beat       (wr_beat),
    .wr_block      (wr_block),
    .wr_data       (wr_data),
    .wr_check      (wr_check),
    .grant_seen    (grant_seen),
    .grant_first   (grant_first),
    .grant_block   (grant_block),
    .cut_done      (cut_done),
    .cut_alloc     (cut_alloc),
    .cut_total     (cut_total),
    .close_done    (close_done),
    .close_alloc   (close_alloc),
    .close_total   (close_total),
    .close_overflow(close_overflow)
  );

  // OUTCOME AND END RECORDS
  logic count_good;
  logic count_crc;
  logic count_length;
  logic count_cut;
  logic count_overflow;

  ibuf_packet_end u_end (
    .test_enable   (test_enable),
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .restart       (link_restart),
    .p_vl          (p_vl),
    .p_oport       (p_oport),
    .p_length_ok   (p_length_ok),
    .p_blocks      (p_blocks),
    .p_bytes       (p_bytes),
    .p_icrc        (p_lnh[1]),
    .p_cut_vl      (p_cut_vl),
    .p_cut_blocks  (p_cut_blocks),
    .p_cut_oport   (p_cut_oport),
    .cut_done      (cut_done),
    .cut_alloc     (cut_alloc),
    .cut_total     (cut_total),
    .close_done    (close_done),
    .close_alloc   (close_alloc),
    .close_total   (close_total),
    .close_overflow(close_overflow),
    .crc_done      (crc_done),
    .vcrc_ok       (vcrc_ok),
    .icrc_ok       (icrc_ok),
    .fc_in_valid   (fc_parsed),
    .fc_in_vl      (fc_parsed_vl),
    .fc_in_fctbs   (fc_parsed_fctbs),
    .grant_seen    (grant_seen),
    .grant_first   (grant_first),
    .grant_block   (grant_block),
    .end_valid     (end_valid),
    .end_commit    (end_commit),
    .end_vl        (end_vl),
    .end_blocks    (end_blocks),
    .end_alloc     (end_alloc),
    .end_first     (end_first),
    .end_bytes     (end_bytes),
    .end_oport     (end_oport),
    .fc_valid      (fc_valid),
    .fc_vl         (fc_vl),
    .fc_fctbs      (fc_fctbs),
    .count_good    (count_good),
    .count_crc     (count_crc),
    .count_length  (count_length),
    .count_cut     (count_cut),
    .count_overflow(count_overflow)
  );

  // Every bit comes straight from a register in its unit.
  assign count_inc = {fc_bad, fc_good, count_overflow, count_cut, vl_drop, count_length, count_crc, count_good};

endmodule
