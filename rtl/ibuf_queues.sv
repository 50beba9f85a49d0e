// VL queues, credits, VL arbiter, requests and the port register page.
module ibuf_queues
  import ibuf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  // PACKET PIPELINE
  input  logic                 end_valid,
  input  logic                 end_commit,
  input  logic [VL_W-1:0]      end_vl,
  input  logic [6:0]           end_blocks,
  input  logic [6:0]           end_alloc,
  input  logic [BLK_W-1:0]     end_first,
  input  logic [BYTES_W-1:0]   end_bytes,
  input  logic [OPORT_W-1:0]   end_oport,
  input  logic                 fc_valid,
  input  logic [VL_W-1:0]      fc_vl,
  input  logic [11:0]          fc_fctbs,
  input  logic [7:0]           count_inc,
  input  logic                 link_restart,

  // CREDIT UPDATES
  output logic                 link_credit_valid,
  output logic [3:0]           link_credit_vl,
  output logic [11:0]          link_credit_limit,

  // CHAIN WRITES AND PREFETCH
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

  // WALKER
  output logic                 wk_valid,
  output logic [BLK_W-1:0]     wk_first,
  output logic [BYTES_W-1:0]   wk_bytes,
  output logic [VL_W-1:0]      wk_vl,
  output logic                 wk_drop,
  input  logic                 wk_taken,
  input  logic                 wk_drop_taken,
  input  logic                 fr_valid,
  input  logic [VL_W-1:0]      fr_vl,

  // HEAD REQUESTS AND GRANTS
  output logic                 hreq_valid,
  output logic [3:0]           hreq_vl,
  output logic [OPORT_W-1:0]   hreq_oport,
  output logic [6:0]           hreq_blocks,
  input  logic                 grant_valid,
  input  logic [3:0]           grant_vl,

  // REGISTER BUS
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

  // REGISTER PAGE
  logic [1:0][63:0][3:0]      table_vl;
  logic [1:0][63:0][7:0]      table_weight;
  logic [1:0][63:0][DATA_VLS-1:0] table_hot;
  logic [7:0]                 high_limit;
  logic [DATA_VLS-1:0][11:0]  quota;
  logic [DATA_VLS-1:0]        credit_valid;
  logic [DATA_VLS-1:0][11:0]  abr;
  logic [DATA_VLS-1:0][11:0]  last_fccl;
  logic [DATA_VLS-1:0][11:0]  in_use;
  logic [DATA_VLS-1:0][12:0]  commitment;
  logic [DATA_VLS-1:0][12:0]  charge;
  logic [15:0]                charge_total;

  ibuf_port_regs u_regs (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .reg_valid   (reg_valid),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_budget  (reg_budget),
    .reg_ack     (reg_ack),
    .reg_err     (reg_err),
    .reg_rdata   (reg_rdata),
    .count_inc   (count_inc),
    .table_vl    (table_vl),
    .table_weight(table_weight),
    .table_hot   (table_hot),
    .high_limit  (high_limit),
    .quota       (quota),
    .credit_valid(credit_valid),
    .abr         (abr),
    .last_fccl   (last_fccl),
    .in_use      (in_use),
    .commitment  (commitment),
    .charge      (charge),
    .charge_total(charge_total)
  );

  // CREDITS
  ibuf_credit u_credit (
    .clk              (clk),
    .rst_n            (rst_n),
    .end_valid        (end_valid),
    .end_vl           (end_vl),
    .end_blocks       (end_blocks),
    .end_alloc        (end_alloc),
    .fc_valid         (fc_valid),
    .fc_vl            (fc_vl),
    .fc_fctbs         (fc_fctbs),
    .link_restart     (link_restart),
    .fr_valid         (fr_valid),
    .fr_vl            (fr_vl),
    .link_credit_valid(link_credit_valid),
    .link_credit_vl   (link_credit_vl),
    .link_credit_limit(link_credit_limit),
    .quota            (quota),
    .credit_valid     (credit_valid),
    .abr              (abr),
    .last_fccl        (last_fccl),
    .in_use           (in_use),
    .commitment       (commitment),
    .charge           (charge),
    .charge_total     (charge_total),
    .quota_charge     (quota_charge)
  );

  // DESCRIPTOR FIFOS, CHAINS AND PREFETCH
  logic [DATA_VLS-1:0]              pop;
  logic [DATA_VLS-1:0]              head_valid;
  logic [DATA_VLS-1:0]              head_stay;
  logic [DATA_VLS-1:0]              head_pop;
  logic [DATA_VLS-1:0][DESC_W-1:0]  head_desc;
  logic [DATA_VLS-1:0][6:0]         head_blocks;

  ibuf_vl_queue u_vl_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .commit_valid(end_valid && end_commit),
    .commit_vl   (end_vl),
    .commit_desc ({end_first, end_bytes, end_oport}),
    .pop         (pop),
    .head_valid  (head_valid),
    .head_stay   (head_stay),
    .head_pop    (head_pop),
    .head_desc   (head_desc),
    .head_blocks (head_blocks),
    .chain_valid (chain_valid),
    .chain_block (chain_block),
    .chain_vl    (chain_vl),
    .chain_desc  (chain_desc),
    .chain_credit(chain_credit),
    .pf_valid    (pf_valid),
    .pf_block    (pf_block),
    .pf_tag      (pf_tag),
    .pf_credit   (pf_credit),
    .pf_rsp_valid(pf_rsp_valid),
    .pf_rsp_tag  (pf_rsp_tag),
    .pf_rsp_desc (pf_rsp_desc)
  );

  // VL ARBITER
  logic               allow;
  logic [BLK_W-1:0]   hreq_first;
  logic [BYTES_W-1:0] hreq_bytes;

  ibuf_vl_arbiter u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .table_vl    (table_vl),
    .table_weight(table_weight),
    .table_hot   (table_hot),
    .high_limit  (high_limit),
    .head_valid  (head_valid),
    .head_stay   (head_stay),
    .head_pop    (head_pop),
    .head_desc   (head_desc),
    .head_blocks (head_blocks),
    .allow       (allow),
    .pop         (pop),
    .hreq_valid  (hreq_valid),
    .hreq_vl     (hreq_vl),
    .hreq_oport  (hreq_oport),
    .hreq_blocks (hreq_blocks),
    .hreq_first  (hreq_first),
    .hreq_bytes  (hreq_bytes)
  );

  // REQUESTS, GRANTS AND DISCARDS
  ibuf_request u_request (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .hreq_valid (hreq_valid),
    .hreq_vl    (hreq_vl[VL_W-1:0]),
    .hreq_first (hreq_first),
    .hreq_bytes (hreq_bytes),
    .allow      (allow),
    .grant_valid(grant_valid),
    .grant_vl   (grant_vl),
    .drop_valid (end_valid && !end_commit && end_alloc != 7'd0),
    .drop_vl    (end_vl),
    .drop_first (end_first),
    .drop_alloc (end_alloc),
    .wk_valid   (wk_valid),
    .wk_first   (wk_first),
    .wk_bytes   (wk_bytes),
    .wk_vl      (wk_vl),
    .wk_drop    (wk_drop),
    .wk_taken   (wk_taken),
    .wk_drop_taken(wk_drop_taken)
  );

endmodule
