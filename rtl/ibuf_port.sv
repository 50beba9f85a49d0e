// One port partition: receive front end, packet pipeline, VL queues and credits.
module ibuf_port
  import ibuf_pkg::*;
(
  // CLOCKS, RESETS AND TEST
  input  logic                 core_clk,
  input  logic                 rx_clk,
  input  logic                 scan_clk,
  input  logic                 scan_mode,
  input  logic                 scan_en,
  input  logic                 core_rst_n,
  input  logic                 rx_rst_n,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out,

  // SOUTH: BEATS IN ON RX_CLK
  input  logic                 link_valid,
  input  logic                 link_sop,
  input  logic                 link_eop,
  input  logic [4:0]           link_end,
  input  logic                 link_flow,
  input  logic [OPORT_W-1:0]   link_oport,
  input  logic [DATA_W-1:0]    link_data,

  // SOUTH: CREDIT UPDATES
  output logic                 link_credit_valid,
  output logic [3:0]           link_credit_vl,
  output logic [11:0]          link_credit_limit,

  // TOP: BLOCK ALLOCATION
  output logic                 alloc_req,
  output logic                 alloc_two,
  output logic                 alloc_first,
  input  logic                 alloc_gnt,
  input  logic [BLK_W-1:0]     alloc_block,

  // TOP: WRITE BEATS
  output logic                 wr_valid,
  output logic                 wr_beat,
  output logic [BLK_W-1:0]     wr_block,
  output logic [DATA_W-1:0]    wr_data,
  output logic [CHECK_W-1:0]   wr_check,

  // TOP: CHAIN WRITES AND PREFETCH
  output logic                 chain_valid,
  output logic [BLK_W-1:0]     chain_block,
  output logic [VL_W-1:0]      chain_vl,
  output logic [DESC_W-1:0]    chain_desc,
  input  logic                 chain_credit,
  output logic                 pf_valid,
  output logic [BLK_W-1:0]     pf_block,
  output logic [PF_TAG_W-1:0]  pf_tag,
  input  logic                 pf_credit,
  input  logic                 pf_rsp_valid,
  input  logic [PF_TAG_W-1:0]  pf_rsp_tag,
  input  logic [DESC_W-1:0]    pf_rsp_desc,

  // TOP: WALKER
  output logic                 wk_valid,
  output logic [BLK_W-1:0]     wk_first,
  output logic [BYTES_W-1:0]   wk_bytes,
  output logic [VL_W-1:0]      wk_vl,
  output logic                 wk_drop,
  input  logic                 wk_taken,
  input  logic                 wk_drop_taken,
  input  logic                 fr_valid,
  input  logic [VL_W-1:0]      fr_vl,

  // TOP: HEAD REQUESTS AND GRANTS
  output logic                 hreq_valid,
  output logic [3:0]           hreq_vl,
  output logic [OPORT_W-1:0]   hreq_oport,
  output logic [6:0]           hreq_blocks,
  input  logic                 grant_valid,
  input  logic [3:0]           grant_vl,

  // TOP: REGISTER BUS
  input  logic                 reg_valid,
  input  logic                 reg_write,
  input  logic [9:0]           reg_addr,
  input  logic [31:0]          reg_wdata,
  input  logic [11:0]          reg_budget,
  output logic                 reg_ack,
  output logic                 reg_err,
  output logic [31:0]          reg_rdata,
  output logic [11:0]          quota_charge
);

  // CLOCKS AND CORE RESET
  logic core_clk_m;
  logic rx_clk_m;
  logic core_rst_sync_n;

  ibuf_clock_mux u_core_clk_mux (
    .func_clk (core_clk),
    .scan_clk (scan_clk),
    .scan_mode(scan_mode),
    .clk      (core_clk_m)
  );

  ibuf_clock_mux u_rx_clk_mux (
    .func_clk (rx_clk),
    .scan_clk (scan_clk),
    .scan_mode(scan_mode),
    .clk      (rx_clk_m)
  );

  ibuf_reset_sync u_core_reset_sync (
    .clk   (core_clk_m),
    .arst_n(core_rst_n),
    .rst_n (core_rst_sync_n)
  );

  assign scan_out = '0;

  // INPUT REGISTERS FROM THE TOP
  logic                 alloc_gnt_q;
  logic [BLK_W-1:0]     alloc_block_q;
  logic                 chain_credit_q;
  logic                 pf_credit_q;
  logic                 pf_rsp_valid_q;
  logic [PF_TAG_W-1:0]  pf_rsp_tag_q;
  logic [DESC_W-1:0]    pf_rsp_desc_q;
  logic                 wk_taken_q;
  logic                 wk_drop_taken_q;
  logic                 fr_valid_q;
  logic [VL_W-1:0]      fr_vl_q;
  logic                 grant_valid_q;
  logic [3:0]           grant_vl_q;
  logic                 reg_valid_q;
  logic                 reg_write_q;
  logic [9:0]           reg_addr_q;
  logic [31:0]          reg_wdata_q;
  logic [11:0]          reg_budget_q;

  always_ff @(posedge core_clk_m) begin
    if (!core_rst_sync_n) begin
      alloc_gnt_q <= 1'b0;
      chain_credit_q <= 1'b0;
      pf_credit_q <= 1'b0;
      pf_rsp_valid_q <= 1'b0;
      wk_taken_q <= 1'b0;
      wk_drop_taken_q <= 1'b0;
      fr_valid_q <= 1'b0;
      grant_valid_q <= 1'b0;
      reg_valid_q <= 1'b0;
    end else begin
      alloc_gnt_q <= alloc_gnt;
      chain_credit_q <= chain_credit;
      pf_credit_q <= pf_credit;
      pf_rsp_valid_q <= pf_rsp_valid;
      wk_taken_q <= wk_taken;
      wk_drop_taken_q <= wk_drop_taken;
      fr_valid_q <= fr_valid;
      grant_valid_q <= grant_valid;
      reg_valid_q <= reg_valid;
    end
    alloc_block_q <= alloc_block;
    pf_rsp_tag_q <= pf_rsp_tag;
    pf_rsp_desc_q <= pf_rsp_desc;
    fr_vl_q <= fr_vl;
    grant_vl_q <= grant_vl;
    reg_write_q <= reg_write;
    reg_addr_q <= reg_addr;
    reg_wdata_q <= reg_wdata;
    reg_budget_q <= reg_budget;
  end

  // PACKET PIPELINE
  logic                 end_valid;
  logic                 end_commit;
  logic [VL_W-1:0]      end_vl;
  logic [6:0]           end_blocks;
  logic [6:0]           end_alloc;
  logic [BLK_W-1:0]     end_first;
  logic [BYTES_W-1:0]   end_bytes;
  logic [OPORT_W-1:0]   end_oport;
  logic                 fc_valid;
  logic [VL_W-1:0]      fc_vl;
  logic [11:0]          fc_fctbs;
  logic [7:0]           count_inc;
  logic                 link_restart;

  ibuf_ingress u_ingress (
    .test_enable    (scan_en),
    .core_clk       (core_clk_m),
    .rx_clk         (rx_clk_m),
    .core_rst_n     (core_rst_n),
    .rx_rst_n       (rx_rst_n),
    .core_rst_sync_n(core_rst_sync_n),
    .link_valid     (link_valid),
    .link_sop       (link_sop),
    .link_eop       (link_eop),
    .link_end       (link_end),
    .link_flow      (link_flow),
    .link_oport     (link_oport),
    .link_data      (link_data),
    .alloc_req      (alloc_req),
    .alloc_two      (alloc_two),
    .alloc_first    (alloc_first),
    .alloc_gnt      (alloc_gnt_q),
    .alloc_block    (alloc_block_q),
    .wr_valid       (wr_valid),
    .wr_beat        (wr_beat),
    .wr_block       (wr_block),
    .wr_data        (wr_data),
    .wr_check       (wr_check),
    .end_valid      (end_valid),
    .end_commit     (end_commit),
    .end_vl         (end_vl),
    .end_blocks     (end_blocks),
    .end_alloc      (end_alloc),
    .end_first      (end_first),
    .end_bytes      (end_bytes),
    .end_oport      (end_oport),
    .fc_valid       (fc_valid),
    .fc_vl          (fc_vl),
    .fc_fctbs       (fc_fctbs),
    .count_inc      (count_inc),
    .link_restart   (link_restart)
  );

  // VL QUEUES, CREDITS, ARBITER AND REGISTERS
  ibuf_queues u_queues (
    .clk              (core_clk_m),
    .rst_n            (core_rst_sync_n),
    .test_enable      (scan_en),
    .end_valid        (end_valid),
    .end_commit       (end_commit),
    .end_vl           (end_vl),
    .end_blocks       (end_blocks),
    .end_alloc        (end_alloc),
    .end_first        (end_first),
    .end_bytes        (end_bytes),
    .end_oport        (end_oport),
    .fc_valid         (fc_valid),
    .fc_vl            (fc_vl),
    .fc_fctbs         (fc_fctbs),
    .count_inc        (count_inc),
    .link_restart     (link_restart),
    .link_credit_valid(link_credit_valid),
    .link_credit_vl   (link_credit_vl),
    .link_credit_limit(link_credit_limit),
    .chain_valid      (chain_valid),
    .chain_block      (chain_block),
    .chain_vl         (chain_vl),
    .chain_desc       (chain_desc),
    .chain_credit     (chain_credit_q),
    .pf_valid         (pf_valid),
    .pf_block         (pf_block),
    .pf_tag           (pf_tag),
    .pf_credit        (pf_credit_q),
    .pf_rsp_valid     (pf_rsp_valid_q),
    .pf_rsp_tag       (pf_rsp_tag_q),
    .pf_rsp_desc      (pf_rsp_desc_q),
    .wk_valid         (wk_valid),
    .wk_first         (wk_first),
    .wk_bytes         (wk_bytes),
    .wk_vl            (wk_vl),
    .wk_drop          (wk_drop),
    .wk_taken         (wk_taken_q),
    .wk_drop_taken    (wk_drop_taken_q),
    .fr_valid         (fr_valid_q),
    .fr_vl            (fr_vl_q),
    .hreq_valid       (hreq_valid),
    .hreq_vl          (hreq_vl),
    .hreq_oport       (hreq_oport),
    .hreq_blocks      (hreq_blocks),
    .grant_valid      (grant_valid_q),
    .grant_vl         (grant_vl_q),
    .reg_valid        (reg_valid_q),
    .reg_write        (reg_write_q),
    .reg_addr         (reg_addr_q),
    .reg_wdata        (reg_wdata_q),
    .reg_budget       (reg_budget_q),
    .reg_ack          (reg_ack),
    .reg_err          (reg_err),
    .reg_rdata        (reg_rdata),
    .quota_charge     (quota_charge)
  );

endmodule
