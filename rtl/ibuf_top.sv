// Top level: four port partitions, 64 SRAMs, buffer manager, bank crossbars and the AHB-Lite slave.
module ibuf_top
  import ibuf_pkg::*;
(
  // CLOCKS, RESETS AND TEST
  input  logic         core_clk,
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic         hclk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,
  input  logic         hresetn,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out,

  // PORT 0: SOUTH
  input  logic         link0_valid,
  input  logic         link0_sop,
  input  logic         link0_eop,
  input  logic [4:0]   link0_end,
  input  logic         link0_flow,
  input  logic [5:0]   link0_oport,
  input  logic [255:0] link0_data,
  output logic         link0_credit_valid,
  output logic [3:0]   link0_credit_vl,
  output logic [11:0]  link0_credit_limit,
  // PORT 0: NORTH
  output logic         xbar0_valid,
  output logic         xbar0_sop,
  output logic         xbar0_eop,
  output logic [4:0]   xbar0_end,
  output logic [287:0] xbar0_data,
  output logic         xbar0_req_valid,
  output logic [3:0]   xbar0_req_vl,
  output logic [5:0]   xbar0_req_oport,
  output logic [6:0]   xbar0_req_blocks,
  input  logic         xbar0_credit,
  input  logic         xbar0_grant_valid,
  input  logic [3:0]   xbar0_grant_vl,

  // PORT 1: SOUTH
  input  logic         link1_valid,
  input  logic         link1_sop,
  input  logic         link1_eop,
  input  logic [4:0]   link1_end,
  input  logic         link1_flow,
  input  logic [5:0]   link1_oport,
  input  logic [255:0] link1_data,
  output logic         link1_credit_valid,
  output logic [3:0]   link1_credit_vl,
  output logic [11:0]  link1_credit_limit,
  // PORT 1: NORTH
  output logic         xbar1_valid,
  output logic         xbar1_sop,
  output logic         xbar1_eop,
  output logic [4:0]   xbar1_end,
  output logic [287:0] xbar1_data,
  output logic         xbar1_req_valid,
  output logic [3:0]   xbar1_req_vl,
  output logic [5:0]   xbar1_req_oport,
  output logic [6:0]   xbar1_req_blocks,
  input  logic         xbar1_credit,
  input  logic         xbar1_grant_valid,
  input  logic [3:0]   xbar1_grant_vl,

  // PORT 2: SOUTH
  input  logic         link2_valid,
  input  logic         link2_sop,
  input  logic         link2_eop,
  input  logic [4:0]   link2_end,
  input  logic         link2_flow,
  input  logic [5:0]   link2_oport,
  input  logic [255:0] link2_data,
  output logic         link2_credit_valid,
  output logic [3:0]   link2_credit_vl,
  output logic [11:0]  link2_credit_limit,
  // PORT 2: NORTH
  output logic         xbar2_valid,
  output logic         xbar2_sop,
  output logic         xbar2_eop,
  output logic [4:0]   xbar2_end,
  output logic [287:0] xbar2_data,
  output logic         xbar2_req_valid,
  output logic [3:0]   xbar2_req_vl,
  output logic [5:0]   xbar2_req_oport,
  output logic [6:0]   xbar2_req_blocks,
  input  logic         xbar2_credit,
  input  logic         xbar2_grant_valid,
  input  logic [3:0]   xbar2_grant_vl,

  // PORT 3: SOUTH
  input  logic         link3_valid,
  input  logic         link3_sop,
  input  logic         link3_eop,
  input  logic [4:0]   link3_end,
  input  logic         link3_flow,
  input  logic [5:0]   link3_oport,
  input  logic [255:0] link3_data,
  output logic         link3_credit_valid,
  output logic [3:0]   link3_credit_vl,
  output logic [11:0]  link3_credit_limit,
  // PORT 3: NORTH
  output logic         xbar3_valid,
  output logic         xbar3_sop,
  output logic         xbar3_eop,
  output logic [4:0]   xbar3_end,
  output logic [287:0] xbar3_data,
  output logic         xbar3_req_valid,
  output logic [3:0]   xbar3_req_vl,
  output logic [5:0]   xbar3_req_oport,
  output logic [6:0]   xbar3_req_blocks,
  input  logic         xbar3_credit,
  input  logic         xbar3_grant_valid,
  input  logic [3:0]   xbar3_grant_vl,

  // WEST: AHB-LITE
  input  logic         ahb_sel,
  input  logic [15:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic [2:0]   ahb_burst,
  input  logic [3:0]   ahb_prot,
  input  logic [31:0]  ahb_wdata,
  input  logic         ahb_ready,
  output logic         ahb_readyout,
  output logic [31:0]  ahb_rdata,
  output logic         ahb_resp
);

  // CLOCKS AND RESETS
  logic clk;
  logic hclk_muxed;
  logic rst_n;

  ibuf_clock_mux u_core_clk_mux (
    .func_clk (core_clk),
    .scan_clk (scan_clk),
    .scan_mode(scan_mode),
    .clk      (clk)
  );

  ibuf_clock_mux u_hclk_mux (
    .func_clk (hclk),
    .scan_clk (scan_clk),
    .scan_mode(scan_mode),
    .clk      (hclk_muxed)
  );

  ibuf_reset_sync u_core_reset_sync (
    .clk   (clk),
    .arst_n(core_rst_n),
    .rst_n (rst_n)
  );

  // PARTITION RESET
  // The partitions and the slave's core side stay in reset until the buffer manager has
  // built its free lists, so that no port takes a beat or gives credit before it can be
  // given blocks. These registers clear with core_rst_n and are not on a chain. Each
  // partition has a release register of its own on the way, since the far ones lie up to
  // 720 um from the buffer manager. In test modes the partitions' reset pins take
  // core_rst_n itself.
  logic             lists_built;
  logic             ports_ready;
  logic [PORTS-1:0] port_release;
  logic [PORTS-1:0] port_rst_n;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ports_ready <= 1'b0;
      port_release <= '0;
    end else begin
      ports_ready <= lists_built;
      port_release <= {PORTS{ports_ready}};
    end
  end

  assign port_rst_n = scan_mode ? {PORTS{core_rst_n}} : port_release;

  // The release is timed without a hold check (constraints, RESETS), which holds only if
  // it rises once after each reset.
  assert property (@(posedge clk) disable iff (!core_rst_n) ports_ready |=> ports_ready);
  assert property (@(posedge clk) disable iff (!core_rst_n) &port_release |=> &port_release);

  // The top's own chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in[39:32];
  assign scan_out[39:32] = '0;

  // PARTITION SIDE
  logic [PORTS-1:0]                 port_alloc_req;
  logic [PORTS-1:0]                 port_alloc_two;
  logic [PORTS-1:0]                 port_alloc_first;
  logic [PORTS-1:0]                 port_alloc_gnt;
  logic [PORTS-1:0][BLK_W-1:0]      port_alloc_block;
  logic [PORTS-1:0]                 port_wr_valid;
  logic [PORTS-1:0]                 port_wr_beat;
  logic [PORTS-1:0][BLK_W-1:0]      port_wr_block;
  logic [PORTS-1:0][DATA_W-1:0]     port_wr_data;
  logic [PORTS-1:0][CHECK_W-1:0]    port_wr_check;
  logic [PORTS-1:0]                 port_chain_valid;
  logic [PORTS-1:0][BLK_W-1:0]      port_chain_block;
  logic [PORTS-1:0][VL_W-1:0]       port_chain_vl;
  logic [PORTS-1:0][DESC_W-1:0]     port_chain_desc;
  logic [PORTS-1:0]                 port_chain_credit;
  logic [PORTS-1:0]                 port_pf_valid;
  logic [PORTS-1:0][BLK_W-1:0]      port_pf_block;
  logic [PORTS-1:0][PF_TAG_W-1:0]   port_pf_tag;
  logic [PORTS-1:0]                 port_pf_credit;
  logic [PORTS-1:0]                 port_pf_rsp_valid;
  logic [PORTS-1:0][PF_TAG_W-1:0]   port_pf_rsp_tag;
  logic [PORTS-1:0][DESC_W-1:0]     port_pf_rsp_desc;
  logic [PORTS-1:0]                 port_wk_valid;
  logic [PORTS-1:0][BLK_W-1:0]      port_wk_first;
  logic [PORTS-1:0][BYTES_W-1:0]    port_wk_bytes;
  logic [PORTS-1:0][VL_W-1:0]       port_wk_vl;
  logic [PORTS-1:0]                 port_wk_drop;
  logic [PORTS-1:0]                 port_wk_taken;
  logic [PORTS-1:0]                 port_wk_drop_taken;
  logic [PORTS-1:0]                 port_fr_valid;
  logic [PORTS-1:0][VL_W-1:0]       port_fr_vl;
  logic [PORTS-1:0]                 port_hreq_valid;
  logic [PORTS-1:0][3:0]            port_hreq_vl;
  logic [PORTS-1:0][OPORT_W-1:0]    port_hreq_oport;
  logic [PORTS-1:0][6:0]            port_hreq_blocks;
  logic [PORTS-1:0]                 port_grant_valid;
  logic [PORTS-1:0][3:0]            port_grant_vl;
  logic [PORTS-1:0]                 port_reg_valid;
  logic [PORTS-1:0]                 port_reg_write;
  logic [PORTS-1:0][9:0]            port_reg_addr;
  logic [PORTS-1:0][31:0]           port_reg_wdata;
  logic [PORTS-1:0][11:0]           port_reg_budget;
  logic [PORTS-1:0]                 port_reg_ack;
  logic [PORTS-1:0]                 port_reg_err;
  logic [PORTS-1:0][31:0]           port_reg_rdata;
  logic [PORTS-1:0][11:0]           port_quota_charge;

  // PARTITIONS
  ibuf_port u_port0 (
    .core_clk         (core_clk),
    .rx_clk           (rx_clk0),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .core_rst_n       (port_rst_n[0]),
    .rx_rst_n         (rx_rst_n0),
    .scan_in          (scan_in[7:0]),
    .scan_out         (scan_out[7:0]),
    .link_valid       (link0_valid),
    .link_sop         (link0_sop),
    .link_eop         (link0_eop),
    .link_end         (link0_end),
    .link_flow        (link0_flow),
    .link_oport       (link0_oport),
    .link_data        (link0_data),
    .link_credit_valid(link0_credit_valid),
    .link_credit_vl   (link0_credit_vl),
    .link_credit_limit(link0_credit_limit),
    .alloc_req        (port_alloc_req[0]),
    .alloc_two        (port_alloc_two[0]),
    .alloc_first      (port_alloc_first[0]),
    .alloc_gnt        (port_alloc_gnt[0]),
    .alloc_block      (port_alloc_block[0]),
    .wr_valid         (port_wr_valid[0]),
    .wr_beat          (port_wr_beat[0]),
    .wr_block         (port_wr_block[0]),
    .wr_data          (port_wr_data[0]),
    .wr_check         (port_wr_check[0]),
    .chain_valid      (port_chain_valid[0]),
    .chain_block      (port_chain_block[0]),
    .chain_vl         (port_chain_vl[0]),
    .chain_desc       (port_chain_desc[0]),
    .chain_credit     (port_chain_credit[0]),
    .pf_valid         (port_pf_valid[0]),
    .pf_block         (port_pf_block[0]),
    .pf_tag           (port_pf_tag[0]),
    .pf_credit        (port_pf_credit[0]),
    .pf_rsp_valid     (port_pf_rsp_valid[0]),
    .pf_rsp_tag       (port_pf_rsp_tag[0]),
    .pf_rsp_desc      (port_pf_rsp_desc[0]),
    .wk_valid         (port_wk_valid[0]),
    .wk_first         (port_wk_first[0]),
    .wk_bytes         (port_wk_bytes[0]),
    .wk_vl            (port_wk_vl[0]),
    .wk_drop          (port_wk_drop[0]),
    .wk_taken         (port_wk_taken[0]),
    .wk_drop_taken    (port_wk_drop_taken[0]),
    .fr_valid         (port_fr_valid[0]),
    .fr_vl            (port_fr_vl[0]),
    .hreq_valid       (port_hreq_valid[0]),
    .hreq_vl          (port_hreq_vl[0]),
    .hreq_oport       (port_hreq_oport[0]),
    .hreq_blocks      (port_hreq_blocks[0]),
    .grant_valid      (port_grant_valid[0]),
    .grant_vl         (port_grant_vl[0]),
    .reg_valid        (port_reg_valid[0]),
    .reg_write        (port_reg_write[0]),
    .reg_addr         (port_reg_addr[0]),
    .reg_wdata        (port_reg_wdata[0]),
    .reg_budget       (port_reg_budget[0]),
    .reg_ack          (port_reg_ack[0]),
    .reg_err          (port_reg_err[0]),
    .reg_rdata        (port_reg_rdata[0]),
    .quota_charge     (port_quota_charge[0])
  );

  ibuf_port u_port1 (
    .core_clk         (core_clk),
    .rx_clk           (rx_clk1),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .core_rst_n       (port_rst_n[1]),
    .rx_rst_n         (rx_rst_n1),
    .scan_in          (scan_in[15:8]),
    .scan_out         (scan_out[15:8]),
    .link_valid       (link1_valid),
    .link_sop         (link1_sop),
    .link_eop         (link1_eop),
    .link_end         (link1_end),
    .link_flow        (link1_flow),
    .link_oport       (link1_oport),
    .link_data        (link1_data),
    .link_credit_valid(link1_credit_valid),
    .link_credit_vl   (link1_credit_vl),
    .link_credit_limit(link1_credit_limit),
    .alloc_req        (port_alloc_req[1]),
    .alloc_two        (port_alloc_two[1]),
    .alloc_first      (port_alloc_first[1]),
    .alloc_gnt        (port_alloc_gnt[1]),
    .alloc_block      (port_alloc_block[1]),
    .wr_valid         (port_wr_valid[1]),
    .wr_beat          (port_wr_beat[1]),
    .wr_block         (port_wr_block[1]),
    .wr_data          (port_wr_data[1]),
    .wr_check         (port_wr_check[1]),
    .chain_valid      (port_chain_valid[1]),
    .chain_block      (port_chain_block[1]),
    .chain_vl         (port_chain_vl[1]),
    .chain_desc       (port_chain_desc[1]),
    .chain_credit     (port_chain_credit[1]),
    .pf_valid         (port_pf_valid[1]),
    .pf_block         (port_pf_block[1]),
    .pf_tag           (port_pf_tag[1]),
    .pf_credit        (port_pf_credit[1]),
    .pf_rsp_valid     (port_pf_rsp_valid[1]),
    .pf_rsp_tag       (port_pf_rsp_tag[1]),
    .pf_rsp_desc      (port_pf_rsp_desc[1]),
    .wk_valid         (port_wk_valid[1]),
    .wk_first         (port_wk_first[1]),
    .wk_bytes         (port_wk_bytes[1]),
    .wk_vl            (port_wk_vl[1]),
    .wk_drop          (port_wk_drop[1]),
    .wk_taken         (port_wk_taken[1]),
    .wk_drop_taken    (port_wk_drop_taken[1]),
    .fr_valid         (port_fr_valid[1]),
    .fr_vl            (port_fr_vl[1]),
    .hreq_valid       (port_hreq_valid[1]),
    .hreq_vl          (port_hreq_vl[1]),
    .hreq_oport       (port_hreq_oport[1]),
    .hreq_blocks      (port_hreq_blocks[1]),
    .grant_valid      (port_grant_valid[1]),
    .grant_vl         (port_grant_vl[1]),
    .reg_valid        (port_reg_valid[1]),
    .reg_write        (port_reg_write[1]),
    .reg_addr         (port_reg_addr[1]),
    .reg_wdata        (port_reg_wdata[1]),
    .reg_budget       (port_reg_budget[1]),
    .reg_ack          (port_reg_ack[1]),
    .reg_err          (port_reg_err[1]),
    .reg_rdata        (port_reg_rdata[1]),
    .quota_charge     (port_quota_charge[1])
  );

  ibuf_port u_port2 (
    .core_clk         (core_clk),
    .rx_clk           (rx_clk2),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .core_rst_n       (port_rst_n[2]),
    .rx_rst_n         (rx_rst_n2),
    .scan_in          (scan_in[23:16]),
    .scan_out         (scan_out[23:16]),
    .link_valid       (link2_valid),
    .link_sop         (link2_sop),
    .link_eop         (link2_eop),
    .link_end         (link2_end),
    .link_flow        (link2_flow),
    .link_oport       (link2_oport),
    .link_data        (link2_data),
    .link_credit_valid(link2_credit_valid),
    .link_credit_vl   (link2_credit_vl),
    .link_credit_limit(link2_credit_limit),
    .alloc_req        (port_alloc_req[2]),
    .alloc_two        (port_alloc_two[2]),
    .alloc_first      (port_alloc_first[2]),
    .alloc_gnt        (port_alloc_gnt[2]),
    .alloc_block      (port_alloc_block[2]),
    .wr_valid         (port_wr_valid[2]),
    .wr_beat          (port_wr_beat[2]),
    .wr_block         (port_wr_block[2]),
    .wr_data          (port_wr_data[2]),
    .wr_check         (port_wr_check[2]),
    .chain_valid      (port_chain_valid[2]),
    .chain_block      (port_chain_block[2]),
    .chain_vl         (port_chain_vl[2]),
    .chain_desc       (port_chain_desc[2]),
    .chain_credit     (port_chain_credit[2]),
    .pf_valid         (port_pf_valid[2]),
    .pf_block         (port_pf_block[2]),
    .pf_tag           (port_pf_tag[2]),
    .pf_credit        (port_pf_credit[2]),
    .pf_rsp_valid     (port_pf_rsp_valid[2]),
    .pf_rsp_tag       (port_pf_rsp_tag[2]),
    .pf_rsp_desc      (port_pf_rsp_desc[2]),
    .wk_valid         (port_wk_valid[2]),
    .wk_first         (port_wk_first[2]),
    .wk_bytes         (port_wk_bytes[2]),
    .wk_vl            (port_wk_vl[2]),
    .wk_drop          (port_wk_drop[2]),
    .wk_taken         (port_wk_taken[2]),
    .wk_drop_taken    (port_wk_drop_taken[2]),
    .fr_valid         (port_fr_valid[2]),
    .fr_vl            (port_fr_vl[2]),
    .hreq_valid       (port_hreq_valid[2]),
    .hreq_vl          (port_hreq_vl[2]),
    .hreq_oport       (port_hreq_oport[2]),
    .hreq_blocks      (port_hreq_blocks[2]),
    .grant_valid      (port_grant_valid[2]),
    .grant_vl         (port_grant_vl[2]),
    .reg_valid        (port_reg_valid[2]),
    .reg_write        (port_reg_write[2]),
    .reg_addr         (port_reg_addr[2]),
    .reg_wdata        (port_reg_wdata[2]),
    .reg_budget       (port_reg_budget[2]),
    .reg_ack          (port_reg_ack[2]),
    .reg_err          (port_reg_err[2]),
    .reg_rdata        (port_reg_rdata[2]),
    .quota_charge     (port_quota_charge[2])
  );

  ibuf_port u_port3 (
    .core_clk         (core_clk),
    .rx_clk           (rx_clk3),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .core_rst_n       (port_rst_n[3]),
    .rx_rst_n         (rx_rst_n3),
    .scan_in          (scan_in[31:24]),
    .scan_out         (scan_out[31:24]),
    .link_valid       (link3_valid),
    .link_sop         (link3_sop),
    .link_eop         (link3_eop),
    .link_end         (link3_end),
    .link_flow        (link3_flow),
    .link_oport       (link3_oport),
    .link_data        (link3_data),
    .link_credit_valid(link3_credit_valid),
    .link_credit_vl   (link3_credit_vl),
    .link_credit_limit(link3_credit_limit),
    .alloc_req        (port_alloc_req[3]),
    .alloc_two        (port_alloc_two[3]),
    .alloc_first      (port_alloc_first[3]),
    .alloc_gnt        (port_alloc_gnt[3]),
    .alloc_block      (port_alloc_block[3]),
    .wr_valid         (port_wr_valid[3]),
    .wr_beat          (port_wr_beat[3]),
    .wr_block         (port_wr_block[3]),
    .wr_data          (port_wr_data[3]),
    .wr_check         (port_wr_check[3]),
    .chain_valid      (port_chain_valid[3]),
    .chain_block      (port_chain_block[3]),
    .chain_vl         (port_chain_vl[3]),
    .chain_desc       (port_chain_desc[3]),
    .chain_credit     (port_chain_credit[3]),
    .pf_valid         (port_pf_valid[3]),
    .pf_block         (port_pf_block[3]),
    .pf_tag           (port_pf_tag[3]),
    .pf_credit        (port_pf_credit[3]),
    .pf_rsp_valid     (port_pf_rsp_valid[3]),
    .pf_rsp_tag       (port_pf_rsp_tag[3]),
    .pf_rsp_desc      (port_pf_rsp_desc[3]),
    .wk_valid         (port_wk_valid[3]),
    .wk_first         (port_wk_first[3]),
    .wk_bytes         (port_wk_bytes[3]),
    .wk_vl            (port_wk_vl[3]),
    .wk_drop          (port_wk_drop[3]),
    .wk_taken         (port_wk_taken[3]),
    .wk_drop_taken    (port_wk_drop_taken[3]),
    .fr_valid         (port_fr_valid[3]),
    .fr_vl            (port_fr_vl[3]),
    .hreq_valid       (port_hreq_valid[3]),
    .hreq_vl          (port_hreq_vl[3]),
    .hreq_oport       (port_hreq_oport[3]),
    .hreq_blocks      (port_hreq_blocks[3]),
    .grant_valid      (port_grant_valid[3]),
    .grant_vl         (port_grant_vl[3]),
    .reg_valid        (port_reg_valid[3]),
    .reg_write        (port_reg_write[3]),
    .reg_addr         (port_reg_addr[3]),
    .reg_wdata        (port_reg_wdata[3]),
    .reg_budget       (port_reg_budget[3]),
    .reg_ack          (port_reg_ack[3]),
    .reg_err          (port_reg_err[3]),
    .reg_rdata        (port_reg_rdata[3]),
    .quota_charge     (port_quota_charge[3])
  );

  // BUFFER MANAGER SIDE
  logic [PORTS-1:0]                 mgr_alloc_req;
  logic [PORTS-1:0]                 mgr_alloc_two;
  logic [PORTS-1:0]                 mgr_alloc_first;
  logic [PORTS-1:0]                 mgr_alloc_gnt;
  logic [PORTS-1:0][BLK_W-1:0]      mgr_alloc_block;
  logic [PORTS-1:0]                 mgr_chain_valid;
  logic [PORTS-1:0][BLK_W-1:0]      mgr_chain_block;
  logic [PORTS-1:0][VL_W-1:0]       mgr_chain_vl;
  logic [PORTS-1:0][DESC_W-1:0]     mgr_chain_desc;
  logic [PORTS-1:0]                 mgr_chain_credit;
  logic [PORTS-1:0]                 mgr_pf_valid;
  logic [PORTS-1:0][BLK_W-1:0]      mgr_pf_block;
  logic [PORTS-1:0][PF_TAG_W-1:0]   mgr_pf_tag;
  logic [PORTS-1:0]                 mgr_pf_credit;
  logic [PORTS-1:0]                 mgr_pf_rsp_valid;
  logic [PORTS-1:0][PF_TAG_W-1:0]   mgr_pf_rsp_tag;
  logic [PORTS-1:0][DESC_W-1:0]     mgr_pf_rsp_desc;
  logic [PORTS-1:0]                 mgr_wk_valid;
  logic [PORTS-1:0][BLK_W-1:0]      mgr_wk_first;
  logic [PORTS-1:0][BYTES_W-1:0]    mgr_wk_bytes;
  logic [PORTS-1:0][VL_W-1:0]       mgr_wk_vl;
  logic [PORTS-1:0]                 mgr_wk_drop;
  logic [PORTS-1:0]                 mgr_wk_taken;
  logic [PORTS-1:0]                 mgr_wk_drop_taken;
  logic [PORTS-1:0]                 mgr_fr_valid;
  logic [PORTS-1:0][VL_W-1:0]       mgr_fr_vl;
  logic [PORTS-1:0]                 mgr_xbar_credit;
  logic [BANKS-1:0]                 mgr_rd_valid;
  logic [BANKS-1:0][7:0]            mgr_rd_addr;
  logic [BANKS-1:0][1:0]            mgr_rd_port;
  logic [PORTS-1:0]                 mgr_frame_valid;
  logic [PORTS-1:0]                 mgr_frame_sop;
  logic [PORTS-1:0]                 mgr_frame_eop;
  logic [PORTS-1:0][4:0]            mgr_frame_end;
  logic [PORTS-1:0]                 frame_valid;
  logic [PORTS-1:0]                 frame_sop;
  logic [PORTS-1:0]                 frame_eop;
  logic [PORTS-1:0][4:0]            frame_end;
  logic [11:0]                      mgr_free_blocks;

  // TRANSIT TO THE CENTRE
  // One register between each partition and the strip centre, both ways. The partitions drive and
  // capture these in registers of their own, and the sources hold zero in reset.
  ibuf_pipe #(.WIDTH(3 * PORTS)) u_alloc_transit (
    .clk(clk),
    .d  ({port_alloc_req, port_alloc_two, port_alloc_first}),
    .q  ({mgr_alloc_req, mgr_alloc_two, mgr_alloc_first})
  );

  ibuf_pipe #(.WIDTH(PORTS * (1 + BLK_W + VL_W + DESC_W))) u_chain_transit (
    .clk(clk),
    .d  ({port_chain_valid, port_chain_block, port_chain_vl, port_chain_desc}),
    .q  ({mgr_chain_valid, mgr_chain_block, mgr_chain_vl, mgr_chain_desc})
  );

  ibuf_pipe #(.WIDTH(PORTS * (1 + BLK_W + PF_TAG_W))) u_pf_transit (
    .clk(clk),
    .d  ({port_pf_valid, port_pf_block, port_pf_tag}),
    .q  ({mgr_pf_valid, mgr_pf_block, mgr_pf_tag})
  );

  ibuf_pipe #(.WIDTH(PORTS * (2 + BLK_W + BYTES_W + VL_W))) u_wk_transit (
    .clk(clk),
    .d  ({port_wk_valid, port_wk_first, port_wk_bytes, port_wk_vl, port_wk_drop}),
    .q  ({mgr_wk_valid, mgr_wk_first, mgr_wk_bytes, mgr_wk_vl, mgr_wk_drop})
  );

  // TRANSIT TO THE PARTITIONS
  ibuf_pipe #(.WIDTH(PORTS * (1 + BLK_W))) u_alloc_gnt_transit (
    .clk(clk),
    .d  ({mgr_alloc_gnt, mgr_alloc_block}),
    .q  ({port_alloc_gnt, port_alloc_block})
  );

  ibuf_pipe #(.WIDTH(PORTS * (3 + PF_TAG_W + DESC_W))) u_credit_transit (
    .clk(clk),
    .d  ({mgr_chain_credit, mgr_pf_credit, mgr_pf_rsp_valid, mgr_pf_rsp_tag, mgr_pf_rsp_desc}),
    .q  ({port_chain_credit, port_pf_credit, port_pf_rsp_valid, port_pf_rsp_tag, port_pf_rsp_desc})
  );

  ibuf_pipe #(.WIDTH(PORTS * (3 + VL_W))) u_wk_taken_transit (
    .clk(clk),
    .d  ({mgr_wk_taken, mgr_wk_drop_taken, mgr_fr_valid, mgr_fr_vl}),
    .q  ({port_wk_taken, port_wk_drop_taken, port_fr_valid, port_fr_vl})
  );

  // BUFFER MANAGER
  ibuf_bufmgr u_bufmgr (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .alloc_req    (mgr_alloc_req),
    .alloc_two    (mgr_alloc_two),
    .alloc_first  (mgr_alloc_first),
    .alloc_gnt    (mgr_alloc_gnt),
    .alloc_block  (mgr_alloc_block),
    .chain_valid  (mgr_chain_valid),
    .chain_block  (mgr_chain_block),
    .chain_vl     (mgr_chain_vl),
    .chain_desc   (mgr_chain_desc),
    .chain_credit (mgr_chain_credit),
    .pf_valid     (mgr_pf_valid),
    .pf_block     (mgr_pf_block),
    .pf_tag       (mgr_pf_tag),
    .pf_credit    (mgr_pf_credit),
    .pf_rsp_valid (mgr_pf_rsp_valid),
    .pf_rsp_tag   (mgr_pf_rsp_tag),
    .pf_rsp_desc  (mgr_pf_rsp_desc),
    .wk_valid     (mgr_wk_valid),
    .wk_first     (mgr_wk_first),
    .wk_bytes     (mgr_wk_bytes),
    .wk_vl        (mgr_wk_vl),
    .wk_drop      (mgr_wk_drop),
    .wk_taken     (mgr_wk_taken),
    .wk_drop_taken(mgr_wk_drop_taken),
    .fr_valid     (mgr_fr_valid),
    .fr_vl        (mgr_fr_vl),
    .xbar_credit  (mgr_xbar_credit),
    .bank_rd_valid(mgr_rd_valid),
    .bank_rd_addr (mgr_rd_addr),
    .bank_rd_port (mgr_rd_port),
    .frame_valid  (mgr_frame_valid),
    .frame_sop    (mgr_frame_sop),
    .frame_eop    (mgr_frame_eop),
    .frame_end    (mgr_frame_end),
    .free_blocks  (mgr_free_blocks),
    .init_done    (lists_built)
  );

  // FRAMING TRANSIT
  // Buffer manager register at d+READ_LEAD-2, this transit at d+READ_LEAD-1, north register at d+READ_LEAD.
  ibuf_pipe #(.WIDTH(PORTS * 8)) u_frame_transit (
    .clk(clk),
    .d  ({mgr_frame_valid, mgr_frame_sop, mgr_frame_eop, mgr_frame_end}),
    .q  ({frame_valid, frame_sop, frame_eop, frame_end})
  );

  // READ COMMAND TRANSIT
  // Buffer manager register at s-3, this transit at s-2, the bank station at s-1, SRAM edge s.
  logic [BANKS-1:0]       cmd_valid;
  logic [BANKS-1:0][7:0]  cmd_addr;
  logic [BANKS-1:0][1:0]  cmd_port;

  ibuf_pipe #(.WIDTH(BANKS * 11)) u_read_cmd_transit (
    .clk(clk),
    .d  ({mgr_rd_valid, mgr_rd_addr, mgr_rd_port}),
    .q  ({cmd_valid, cmd_addr, cmd_port})
  );

  // WRITE CROSSBAR
  logic [REGIONS-1:0][PORTS-1:0]                station_valid;
  logic [REGIONS-1:0][PORTS-1:0]                station_beat;
  logic [REGIONS-1:0][PORTS-1:0][BLK_W-1:0]     station_block;
  logic [REGIONS-1:0][PORTS-1:0][DATA_W-1:0]    station_data;
  logic [REGIONS-1:0][PORTS-1:0][CHECK_W-1:0]   station_check;
  logic [REGIONS-1:0][BANKS/REGIONS-1:0][PORTS-1:0] station_hit;

  ibuf_wxbar u_wxbar (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .wr_valid     (port_wr_valid),
    .wr_beat      (port_wr_beat),
    .wr_block     (port_wr_block),
    .wr_data      (port_wr_data),
    .wr_check     (port_wr_check),
    .station_valid(station_valid),
    .station_beat (station_beat),
    .station_block(station_block),
    .station_data (station_data),
    .station_check(station_check),
    .station_hit  (station_hit)
  );

  // DATA BANKS
  logic [BANKS-1:0][PORTS-1:0]     bank_port;
  logic [BANKS-1:0][DATA_W-1:0]    bank_data;
  logic [BANKS-1:0][CHECK_W-1:0]   bank_check;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    ibuf_bank #(.BANK(b)) u_bank (
      .clk      (clk),
      .rst_n    (rst_n),
      .wr_valid (station_valid[b/4]),
      .wr_hit   (station_hit[b/4][b%4]),
      .wr_beat  (station_beat[b/4]),
      .wr_block (station_block[b/4]),
      .wr_data  (station_data[b/4]),
      .wr_check (station_check[b/4]),
      .cmd_valid(cmd_valid[b]),
      .cmd_addr (cmd_addr[b]),
      .cmd_port (cmd_port[b]),
      .rd_port  (bank_port[b]),
      .rd_data  (bank_data[b]),
      .rd_check (bank_check[b])
    );
  end

  // READ CROSSBAR
  logic [PORTS-1:0]                chain_valid;
  logic [PORTS-1:0][DATA_W-1:0]    chain_data;
  logic [PORTS-1:0][CHECK_W-1:0]   chain_check;

  ibuf_rxbar u_rxbar (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(scan_en),
    .bank_port  (bank_port),
    .bank_data  (bank_data),
    .bank_check (bank_check),
    .chain_valid(chain_valid),
    .chain_data (chain_data),
    .chain_check(chain_check)
  );

  // NORTH EDGE
  logic [PORTS-1:0]                        xbar_valid;
  logic [PORTS-1:0]                        xbar_sop;
  logic [PORTS-1:0]                        xbar_eop;
  logic [PORTS-1:0][4:0]                   xbar_end;
  logic [PORTS-1:0][DATA_W+CHECK_W-1:0]    xbar_data;
  logic [PORTS-1:0]                        xbar_req_valid;
  logic [PORTS-1:0][3:0]                   xbar_req_vl;
  logic [PORTS-1:0][OPORT_W-1:0]           xbar_req_oport;
  logic [PORTS-1:0][6:0]                   xbar_req_blocks;
  logic [PORTS-1:0]                        north_credit;
  logic [PORTS-1:0]                        north_grant_valid;
  logic [PORTS-1:0][3:0]                   north_grant_vl;

  ibuf_north u_north (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (scan_en),
    .chain_valid     (chain_valid),
    .chain_data      (chain_data),
    .chain_check     (chain_check),
    .frame_valid     (frame_valid),
    .frame_sop       (frame_sop),
    .frame_eop       (frame_eop),
    .frame_end       (frame_end),
    .hreq_valid      (port_hreq_valid),
    .hreq_vl         (port_hreq_vl),
    .hreq_oport      (port_hreq_oport),
    .hreq_blocks     (port_hreq_blocks),
    .xbar_valid      (xbar_valid),
    .xbar_sop        (xbar_sop),
    .xbar_eop        (xbar_eop),
    .xbar_end        (xbar_end),
    .xbar_data       (xbar_data),
    .xbar_req_valid  (xbar_req_valid),
    .xbar_req_vl     (xbar_req_vl),
    .xbar_req_oport  (xbar_req_oport),
    .xbar_req_blocks (xbar_req_blocks),
    .xbar_credit     ({xbar3_credit, xbar2_credit, xbar1_credit, xbar0_credit}),
    .xbar_grant_valid({xbar3_grant_valid, xbar2_grant_valid, xbar1_grant_valid, xbar0_grant_valid}),
    .xbar_grant_vl   ({xbar3_grant_vl, xbar2_grant_vl, xbar1_grant_vl, xbar0_grant_vl}),
    .credit          (north_credit),
    .grant_valid     (north_grant_valid),
    .grant_vl        (north_grant_vl)
  );

  ibuf_pipe #(.WIDTH(PORTS * 5)) u_grant_transit (
    .clk(clk),
    .d  ({north_grant_valid, north_grant_vl}),
    .q  ({port_grant_valid, port_grant_vl})
  );

  // Credit returns from the outer ports run about 350 um to the centre, so they get a transit
  // register like every other bus that crosses half the strip.
  ibuf_pipe #(.WIDTH(PORTS)) u_xbar_credit_transit (
    .clk(clk),
    .d  (north_credit),
    .q  (mgr_xbar_credit)
  );


  // REGISTER BUS
  logic [PORTS-1:0]         ahb_reg_valid;
  logic                     ahb_reg_write;
  logic [9:0]               ahb_reg_addr;
  logic [31:0]              ahb_reg_wdata;
  logic [PORTS-1:0][11:0]   ahb_reg_budget;
  logic                     ahb_reg_ack;
  logic                     ahb_reg_err;
  logic [31:0]              ahb_reg_rdata;
  logic [PORTS-1:0][11:0]   ahb_quota_charge;
  logic [11:0]              ahb_free_blocks;

  ibuf_regbus u_regbus (
    .clk         (clk),
    .rst_n       (rst_n),
    .ahb_valid   (ahb_reg_valid),
    .ahb_write   (ahb_reg_write),
    .ahb_addr    (ahb_reg_addr),
    .ahb_wdata   (ahb_reg_wdata),
    .ahb_budget  (ahb_reg_budget),
    .ahb_ack     (ahb_reg_ack),
    .ahb_err     (ahb_reg_err),
    .ahb_rdata   (ahb_reg_rdata),
    .ahb_charge  (ahb_quota_charge),
    .reg_valid   (port_reg_valid),
    .reg_write   (port_reg_write),
    .reg_addr    (port_reg_addr),
    .reg_wdata   (port_reg_wdata),
    .reg_budget  (port_reg_budget),
    .reg_ack     (port_reg_ack),
    .reg_err     (port_reg_err),
    .reg_rdata   (port_reg_rdata),
    .quota_charge(port_quota_charge)
  );

  // The free count crosses from the centre to the west end in two stations.
  ibuf_pipe #(.WIDTH(12), .STAGES(2)) u_free_blocks_transit (
    .clk(clk),
    .d  (mgr_free_blocks),
    .q  (ahb_free_blocks)
  );

  // AHB-LITE SLAVE
  // Burst and protection attributes carry nothing for single-word registers.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0] ahb_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign ahb_unused = {ahb_burst, ahb_prot};

  // The slave's core side leaves reset with the partitions' core logic, so that it refuses
  // every transfer until they can answer. Its reset comes a long way and takes two stages,
  // as the partitions' does through the release register and their synchronizers.
  logic ahb_rst_n;

  ibuf_pipe #(.WIDTH(1), .STAGES(2)) u_ahb_reset_stage (
    .clk(clk),
    .d  (ports_ready),
    .q  (ahb_rst_n)
  );

  ibuf_ahb u_ahb (
    .hclk        (hclk_muxed),
    .hresetn     (hresetn),
    .ahb_sel     (ahb_sel),
    .ahb_addr    (ahb_addr),
    .ahb_trans   (ahb_trans),
    .ahb_write   (ahb_write),
    .ahb_size    (ahb_size),
    .ahb_wdata   (ahb_wdata),
    .ahb_ready   (ahb_ready),
    .ahb_readyout(ahb_readyout),
    .ahb_rdata   (ahb_rdata),
    .ahb_resp    (ahb_resp),
    .clk         (clk),
    .rst_n       (ahb_rst_n),
    .reg_valid   (ahb_reg_valid),
    .reg_write   (ahb_reg_write),
    .reg_addr    (ahb_reg_addr),
    .reg_wdata   (ahb_reg_wdata),
    .reg_ack     (ahb_reg_ack),
    .reg_err     (ahb_reg_err),
    .reg_rdata   (ahb_reg_rdata),
    .quota_charge(ahb_quota_charge),
    .reg_budget  (ahb_reg_budget),
    .free_blocks (ahb_free_blocks)
  );

  // NORTH PINS
  assign xbar0_valid = xbar_valid[0];
  assign xbar0_sop = xbar_sop[0];
  assign xbar0_eop = xbar_eop[0];
  assign xbar0_end = xbar_end[0];
  assign xbar0_data = xbar_data[0];
  assign xbar0_req_valid = xbar_req_valid[0];
  assign xbar0_req_vl = xbar_req_vl[0];
  assign xbar0_req_oport = xbar_req_oport[0];
  assign xbar0_req_blocks = xbar_req_blocks[0];

  assign xbar1_valid = xbar_valid[1];
  assign xbar1_sop = xbar_sop[1];
  assign xbar1_eop = xbar_eop[1];
  assign xbar1_end = xbar_end[1];
  assign xbar1_data = xbar_data[1];
  assign xbar1_req_valid = xbar_req_valid[1];
  assign xbar1_req_vl = xbar_req_vl[1];
  assign xbar1_req_oport = xbar_req_oport[1];
  assign xbar1_req_blocks = xbar_req_blocks[1];

  assign xbar2_valid = xbar_valid[2];
  assign xbar2_sop = xbar_sop[2];
  assign xbar2_eop = xbar_eop[2];
  assign xbar2_end = xbar_end[2];
  assign xbar2_data = xbar_data[2];
  assign xbar2_req_valid = xbar_req_valid[2];
  assign xbar2_req_vl = xbar_req_vl[2];
  assign xbar2_req_oport = xbar_req_oport[2];
  assign xbar2_req_blocks = xbar_req_blocks[2];

  assign xbar3_valid = xbar_valid[3];
  assign xbar3_sop = xbar_sop[3];
  assign xbar3_eop = xbar_eop[3];
  assign xbar3_end = xbar_end[3];
  assign xbar3_data = xbar_data[3];
  assign xbar3_req_valid = xbar_req_valid[3];
  assign xbar3_req_vl = xbar_req_vl[3];
  assign xbar3_req_oport = xbar_req_oport[3];
  assign xbar3_req_blocks = xbar_req_blocks[3];

endmodule
