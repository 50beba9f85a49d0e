module ibuf_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ibuf_pkg::*;

  // CONSTANTS
  localparam int MAX_BEATS = 32768;
  localparam int MAX_PACKETS = 4096;
  localparam int MAX_OPS = 1024;
  localparam int SET_WORKLOAD = 0;
  localparam int SET_FIVE_BEAT = 1;
  localparam int SET_ONE_BEAT = 2;
  localparam int SET_LATENCY = 3;
  localparam int SET_FILL_SHORT = 6;
  localparam int SET_MIXED = 7;
  localparam int SET_FILL = 8;
  localparam int SET_CHAIN = 9;
  localparam int SET_BANK_FILL = 10;
  localparam int SET_SINGLE_BURST = 11;
  localparam int SET_TRIPLE_BURST = 12;
  localparam int SET_PAIR_BURST = 13;
  localparam int SET_DISCARD_BURST = 14;
  localparam int SET_RESET_ALONE = 15;
  localparam int SET_BRING_UP = 16;
  localparam int SET_SPLIT_END = 17;
  localparam int SET_FLOOD_GOOD = 18;
  localparam int SET_FLOOD_BAD = 19;
  localparam int SET_HIGH_LIMIT = 20;
  localparam int SET_LARGEST_VL6 = 21;
  localparam int ARB_LAST_ENTRY = 9;      // low table entry with a weight above 64
  localparam int LIMIT_GRANT_CYCLES = 30; // crossbar pace while HIGH_LIMIT is 0
  localparam int LIMIT_REQUESTS = 12;     // head requests checked while HIGH_LIMIT is 0
  localparam int COLLISION_QUOTA = 364;   // VL 0 of port 0, taken from VLs 6 and 7 of the others
  localparam int BURST_QUOTA = 32;        // VL 1 of every port in few_banks
  localparam int FILL_QUOTA [PORTS] = '{512, 384, 320, 320};   // VL 0 in few_banks
  localparam int LONG_FILL_QUOTA [PORTS] = '{512, 320, 256, 256};   // with long_bursts
  localparam int EDGE_FILL_QUOTA [PORTS] = '{256, 512, 512, 256};   // VL 0 in odd_banks
  localparam int ODD_FILL_QUOTA [PORTS] = '{512, 512, 256, 256};    // then
  localparam int REGION_FILL_QUOTA [PORTS] = '{512, 512, 0, 512};   // last
  localparam int FLOOD_QUOTA = 64;        // VL 1 of every port in discard_flood
  localparam int FLOOD_HOLD_CYCLES = 300;  // grants held over the discards in fc_resync
  localparam int FLOOD_FILL_QUOTA [PORTS] = '{64, 64, 64, 64};   // VL 0 in discard_flood
  localparam int PAIR_FILL_QUOTA = 256;   // VL 0 of ports 0 and 1 in paired_frees
  localparam int PAIR_LOWERED = 4;        // VLs 4 to 7 of ports 0 and 1 give up their quota
  localparam int PAIR_PACKETS = 4;        // one-beat packets of ports 0 and 1 in bank 9
  // Port 1 sends its packets PAIR_LEAD cycles after port 0. At this lead both ports take their
  // first block in cycles in which bank 9 is in their primary column.
  localparam int PAIR_LEAD = 100;
  // Port 1 fills ahead of the others in collision. The exact lead decides which banks the ports
  // meet in, and at 311 cycles port 1 prefetches from region 2 and takes blocks next to port
  // 2's there, and port 3 reads bank 10.
  localparam int PORT1_LEAD = 311;
  localparam int CODE_GOOD = 0;
  localparam int COUNT_GOOD = 0;
  localparam int COUNT_CUT = 4;
  localparam int COUNT_OVERFLOW = 5;
  localparam int COUNT_FC_GOOD = 6;
  localparam int COUNT_FC_BAD = 7;
  localparam int ITEM_DATA = 0;
  localparam int ITEM_FC = 1;
  localparam int ITEM_STRAY = 2;
  localparam int ITEM_CUT = 3;
  localparam int ITEM_SKIP = 4;
  localparam int GRANT_RANDOM = 0;
  localparam int GRANT_SLOW = 1;
  localparam int GRANT_NOW = 2;
  localparam int IDLE_SPACING = 4090;     // rx cycles between the clock-compensation idles
  localparam int QUIET_CYCLES = 40;
  localparam int RESET_GRACE = 12;        // core cycles for updates already in flight at a reset
  localparam int UNCERTAIN_CYCLES = 40;   // packets ending this close to an rx reset may be cut
  localparam int PORT_READY_CYCLES = 133; // core_rst_n high to the port leaving reset
  localparam int READY_EDGES = 7;         // rx_clk edges from then to the first accepted beat
  localparam int HIGH_FCTBS = 1000;       // ABR before the link restart from a high count
  localparam int CHAIN_PACKETS = 60;      // two-beat packets of the serial prefetch check
  localparam int CREDIT_CYCLES = 6;       // read decision of a freed block to its update
  localparam logic [31:0] ID_VALUE = 32'h1BF0_0100;
  localparam int ENTRY_ADDR = 32'h2120;   // VLARB_LOW entry 8 of port 1
  localparam logic [31:0] ENTRY_VALUE = 32'h0000_5C0C;
  localparam int SWEEP_FIRST = 23;        // core cycles from a read's address phase to core_rst_n
  localparam int SWEEP_LAST = 35;

  typedef struct packed {
    logic [15:0] first;
    logic [7:0]  beats;
    logic [4:0]  last_end;
    logic [3:0]  vl;
    logic [2:0]  code;
    logic [12:0] bytes;
    logic [7:0]  blocks;
  } packet_t;

  typedef struct packed {
    logic [15:0] packet;
    logic [5:0]  oport;
    logic [3:0]  vl;
    logic [7:0]  blocks;
    logic        uncertain;
    logic [31:0] started;
    logic [31:0] ended;
    logic [31:0] ripe;
    logic [31:0] requested;
  } record_t;

  typedef struct packed {
    logic [3:0]  kind;
    logic [15:0] packet;
    logic [3:0]  vl;
    logic [11:0] fctbs;
    logic        explicit_fctbs;
    logic [3:0]  op;
    logic        corrupt;
    logic [7:0]  beats;
    logic        first_cycle;    // sent right after a reset, so dropped
  } item_t;

  typedef struct packed {
    logic         valid;
    logic         sop;
    logic         eop;
    logic [4:0]   last_end;
    logic         flow;
    logic [5:0]   oport;
    logic [255:0] data;
  } beat_t;

  // CLOCKS AND RESETS
  real core_period = 0.64;
  real rx_period = 0.63993;
  real hclk_period = 3.2;
  real scan_period = 10.0;
  logic core_clk = 1'b0;
  logic rx_clk [PORTS];
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic rx_rst_n [PORTS];
  logic hresetn = 1'b0;
  longint cycle = 0;

  // SOUTH PINS
  logic         link_valid [PORTS];
  logic         link_sop [PORTS];
  logic         link_eop [PORTS];
  logic [4:0]   link_end [PORTS];
  logic         link_flow [PORTS];
  logic [5:0]   link_oport [PORTS];
  logic [255:0] link_data [PORTS];
  logic         link_credit_valid [PORTS];
  logic [3:0]   link_credit_vl [PORTS];
  logic [11:0]  link_credit_limit [PORTS];

  // NORTH PINS
  logic         xbar_valid [PORTS];
  logic         xbar_sop [PORTS];
  logic         xbar_eop [PORTS];
  logic [4:0]   xbar_end [PORTS];
  logic [287:0] xbar_data [PORTS];
  logic         xbar_req_valid [PORTS];
  logic [3:0]   xbar_req_vl [PORTS];
  logic [5:0]   xbar_req_oport [PORTS];
  logic [6:0]   xbar_req_blocks [PORTS];
  logic         xbar_credit [PORTS];
  logic         xbar_grant_valid [PORTS];
  logic [3:0]   xbar_grant_vl [PORTS];

  // WEST PINS
  logic         ahb_sel = 1'b0;
  logic [15:0]  ahb_addr = '0;
  logic [1:0]   ahb_trans = '0;
  logic         ahb_write = 1'b0;
  logic [2:0]   ahb_size = 3'd2;
  logic [2:0]   ahb_burst = '0;
  logic [3:0]   ahb_prot = 4'b0011;
  logic [31:0]  ahb_wdata = '0;
  logic         ahb_ready;
  logic         ahb_readyout;
  logic [31:0]  ahb_rdata;
  logic         ahb_resp;
  logic [39:0]  scan_out;

  // single slave on the bus
  assign ahb_ready = ahb_readyout;

  // TEST DATA
  logic [287:0] beat_mem [MAX_BEATS];
  logic [63:0]  packet_mem [MAX_PACKETS];
  logic [31:0]  set_mem [64];
  logic [63:0]  secded_mask [8];
  logic [31:0]  arb_mem [512];
  logic [127:0] op_mem [MAX_OPS];
  logic [47:0]  fc_vectors [16];

  // TRANSMITTER STATE
  beat_t        link_next [PORTS];
  item_t        tx_ctrl [PORTS][$];
  int           tx_stream [PORTS][DATA_VLS][$];
  item_t        tx_cur [PORTS];
  packet_t      tx_packet [PORTS];
  bit           tx_busy [PORTS];
  int           tx_beat [PORTS];
  int           tx_total [PORTS];
  logic [11:0]  tx_count [PORTS][DATA_VLS];
  logic [11:0]  tx_limit [PORTS][DATA_VLS];
  bit           tx_limit_valid [PORTS][DATA_VLS];
  bit           link_up [PORTS];
  bit           stream_on [PORTS];
  int           stream_next [PORTS];
  int           idle_gap [PORTS];
  int           fc_period [PORTS];
  int           fc_timer [PORTS];
  int           fc_round [PORTS];
  int           oport_seq [PORTS][DATA_VLS];
  longint       uncertain_until [PORTS];
  realtime      ready_time [PORTS];     // the port leaves the last core reset
  bit           early_update [PORTS];   // one failure a port and reset
  bit           invalid_update [PORTS]; // the same for an update on an invalid VL
  bit           tx_record_open [PORTS];
  int           tx_record_vl [PORTS];
  int           tx_beats_sent [PORTS];
  int           packets_started [PORTS];
  bit           tx_certain [PORTS];
  bit           gaps_on = 1'b0;         // an idle cycle between beats 0 and 1 of every block
  bit           gap_next [PORTS];
  int           gaps_sent [PORTS];

  // CREDIT MONITOR STATE
  logic [11:0]  seen_last [PORTS][DATA_VLS];
  bit           seen_valid [PORTS][DATA_VLS];
  bit           expect_invalid [PORTS][DATA_VLS];
  longint       grace_until [PORTS];
  int           quota [PORTS][DATA_VLS];
  int           quota_bound [PORTS][DATA_VLS];
  longint       quota_settle [PORTS][DATA_VLS];
  bit           restart_watch [PORTS];

  // CROSSBAR MODEL STATE
  logic [5:0]   north_next [PORTS];
  record_t      expect_q [PORTS][DATA_VLS][$];
  record_t      request_q [PORTS][DATA_VLS][$];
  record_t      deliver_q [PORTS][$];
  record_t      deliver_cur [PORTS];
  bit           deliver_active [PORTS];
  int           deliver_beat [PORTS];
  int           blocks_started [PORTS];
  int           returns_driven [PORTS];
  bit           return_last [PORTS];
  longint       return_due [PORTS][$];
  int           grant_mode [PORTS];
  int           grant_interval [PORTS]; // cycles between grants in GRANT_SLOW
  bit           hold [PORTS];
  logic [DATA_VLS-1:0] hold_vl [PORTS];
  int           release_count [PORTS];  // packets of a held VL 0 still to be granted
  bit           credit_hold [PORTS];
  bit           grant_now [PORTS];
  longint       last_grant [PORTS];
  int           delivered_good [PORTS];
  int           request_log [PORTS][$];
  logic [31:0]  table_now [PORTS][128]; // arbitration entries as last written, high table first
  bit           request_log_on = 1'b0;
  longint       xbar_reset_until = 0;

  // EXPECTED COUNTERS
  int           count_min [PORTS][8];
  int           count_max [PORTS][8];

  // MEASUREMENT
  bit           window_on = 1'b0;
  real          window_start = 0.0;
  real          window_end = 0.0;
  longint       window_in_beats = 0;
  longint       window_out_beats = 0;
  bit           probe_on [PORTS];
  int           probe_vl [PORTS];
  longint       probe_grant [PORTS];
  longint       probe_first [PORTS];
  longint       probe_eop [PORTS];
  longint       probe_update [PORTS];
  int           probe_stream [PORTS];
  bit           probe_done [PORTS];
  bit           split_on = 1'b0;        // each port records its read beats and the updates of split_vl
  int           split_vl [PORTS];
  longint       split_update [PORTS][$];
  logic [11:0]  split_limit [PORTS][$];
  longint       split_beat [PORTS][$];
  bit           chain_on = 1'b0;
  int           chain_beats = 0;
  longint       chain_first = 0;
  longint       chain_last = 0;

  // RUN CONTROL
  bit           checks_on = 1'b0;
  int           errors = 0;
  longint       last_activity = 0;
  int unsigned  rng_state = 32'h1234_5678;
  int           seed = 1;
  string        test_name = "workload";
  bit           trace = 1'b0;
  int           max_errors = 40;
  bit           ahb_busy = 1'b0;
  longint       ahb_done_cycle = 0;
  logic [1:0]   transfer_kind = 2'b10;  // NONSEQ, or SEQ for a burst beat
  logic [31:0]  forked_value = '0;
  bit           forked_error = 1'b0;
  bit           forked_aborted = 1'b0;
  longint       core_reset_at = 0;
  realtime      ahb_free_at = -1.0;     // falling hclk edge where the last transfer ended
  bit           script_checked = 1'b0;  // the run's script ends by reading every counter and credit

  // DESIGN UNDER TEST
  ibuf_top dut (
    .core_clk           (core_clk),
    .rx_clk0            (rx_clk[0]),
    .rx_clk1            (rx_clk[1]),
    .rx_clk2            (rx_clk[2]),
    .rx_clk3            (rx_clk[3]),
    .hclk               (hclk),
    .scan_clk           (scan_clk),
    .core_rst_n         (core_rst_n),
    .rx_rst_n0          (rx_rst_n[0]),
    .rx_rst_n1          (rx_rst_n[1]),
    .rx_rst_n2          (rx_rst_n[2]),
    .rx_rst_n3          (rx_rst_n[3]),
    .hresetn            (hresetn),
    .scan_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (40'd0),
    .scan_out           (scan_out),
    .link0_valid        (link_valid[0]),
    .link0_sop          (link_sop[0]),
    .link0_eop          (link_eop[0]),
    .link0_end          (link_end[0]),
    .link0_flow         (link_flow[0]),
    .link0_oport        (link_oport[0]),
    .link0_data         (link_data[0]),
    .link0_credit_valid (link_credit_valid[0]),
    .link0_credit_vl    (link_credit_vl[0]),
    .link0_credit_limit (link_credit_limit[0]),
    .xbar0_valid        (xbar_valid[0]),
    .xbar0_sop          (xbar_sop[0]),
    .xbar0_eop          (xbar_eop[0]),
    .xbar0_end          (xbar_end[0]),
    .xbar0_data         (xbar_data[0]),
    .xbar0_req_valid    (xbar_req_valid[0]),
    .xbar0_req_vl       (xbar_req_vl[0]),
    .xbar0_req_oport    (xbar_req_oport[0]),
    .xbar0_req_blocks   (xbar_req_blocks[0]),
    .xbar0_credit       (xbar_credit[0]),
    .xbar0_grant_valid  (xbar_grant_valid[0]),
    .xbar0_grant_vl     (xbar_grant_vl[0]),
    .link1_valid        (link_valid[1]),
    .link1_sop          (link_sop[1]),
    .link1_eop          (link_eop[1]),
    .link1_end          (link_end[1]),
    .link1_flow         (link_flow[1]),
    .link1_oport        (link_oport[1]),
    .link1_data         (link_data[1]),
    .link1_credit_valid (link_credit_valid[1]),
    .link1_credit_vl    (link_credit_vl[1]),
    .link1_credit_limit (link_credit_limit[1]),
    .xbar1_valid        (xbar_valid[1]),
    .xbar1_sop          (xbar_sop[1]),
    .xbar1_eop          (xbar_eop[1]),
    .xbar1_end          (xbar_end[1]),
    .xbar1_data         (xbar_data[1]),
    .xbar1_req_valid    (xbar_req_valid[1]),
    .xbar1_req_vl       (xbar_req_vl[1]),
    .xbar1_req_oport    (xbar_req_oport[1]),
    .xbar1_req_blocks   (xbar_req_blocks[1]),
    .xbar1_credit       (xbar_credit[1]),
    .xbar1_grant_valid  (xbar_grant_valid[1]),
    .xbar1_grant_vl     (xbar_grant_vl[1]),
    .link2_valid        (link_valid[2]),
    .link2_sop          (link_sop[2]),
    .link2_eop          (link_eop[2]),
    .link2_end          (link_end[2]),
    .link2_flow         (link_flow[2]),
    .link2_oport        (link_oport[2]),
    .link2_data         (link_data[2]),
    .link2_credit_valid (link_credit_valid[2]),
    .link2_credit_vl    (link_credit_vl[2]),
    .link2_credit_limit (link_credit_limit[2]),
    .xbar2_valid        (xbar_valid[2]),
    .xbar2_sop          (xbar_sop[2]),
    .xbar2_eop          (xbar_eop[2]),
    .xbar2_end          (xbar_end[2]),
    .xbar2_data         (xbar_data[2]),
    .xbar2_req_valid    (xbar_req_valid[2]),
    .xbar2_req_vl       (xbar_req_vl[2]),
    .xbar2_req_oport    (xbar_req_oport[2]),
    .xbar2_req_blocks   (xbar_req_blocks[2]),
    .xbar2_credit       (xbar_credit[2]),
    .xbar2_grant_valid  (xbar_grant_valid[2]),
    .xbar2_grant_vl     (xbar_grant_vl[2]),
    .link3_valid        (link_valid[3]),
    .link3_sop          (link_sop[3]),
    .link3_eop          (link_eop[3]),
    .link3_end          (link_end[3]),
    .link3_flow         (link_flow[3]),
    .link3_oport        (link_oport[3]),
    .link3_data         (link_data[3]),
    .link3_credit_valid (link_credit_valid[3]),
    .link3_credit_vl    (link_credit_vl[3]),
    .link3_credit_limit (link_credit_limit[3]),
    .xbar3_valid        (xbar_valid[3]),
    .xbar3_sop          (xbar_sop[3]),
    .xbar3_eop          (xbar_eop[3]),
    .xbar3_end          (xbar_end[3]),
    .xbar3_data         (xbar_data[3]),
    .xbar3_req_valid    (xbar_req_valid[3]),
    .xbar3_req_vl       (xbar_req_vl[3]),
    .xbar3_req_oport    (xbar_req_oport[3]),
    .xbar3_req_blocks   (xbar_req_blocks[3]),
    .xbar3_credit       (xbar_credit[3]),
    .xbar3_grant_valid  (xbar_grant_valid[3]),
    .xbar3_grant_vl     (xbar_grant_vl[3]),
    .ahb_sel            (ahb_sel),
    .ahb_addr           (ahb_addr),
    .ahb_trans          (ahb_trans),
    .ahb_write          (ahb_write),
    .ahb_size           (ahb_size),
    .ahb_burst          (ahb_burst),
    .ahb_prot           (ahb_prot),
    .ahb_wdata          (ahb_wdata),
    .ahb_ready          (ahb_ready),
    .ahb_readyout       (ahb_readyout),
    .ahb_rdata          (ahb_rdata),
    .ahb_resp           (ahb_resp)
  );

  // HELPERS

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s (cycle %0d, %0t)", message, cycle, $realtime);
    if (errors >= max_errors) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic int unsigned random_next();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic packet_t packet_of(input int index);
    logic [63:0] word;
    packet_t result;
    word = packet_mem[index];
    result.first = word[15:0];
    result.beats = word[23:16];
    result.last_end = word[28:24];
    result.vl = word[32:29];
    result.code = word[36:34];
    result.bytes = word[49:37];
    result.blocks = word[57:50];
    return result;
  endfunction

  function automatic logic [31:0] secded(input logic [255:0] data);
    logic [31:0] check;
    check = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        check[8*lane+bit_index] = ^(data[64*lane +: 64] & secded_mask[bit_index]);
      end
    end
    return check;
  endfunction

  function automatic logic [15:0] crc16(input logic [31:0] bytes);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 0; i < 4; i++) begin
      crc ^= {8'h00, bytes[8*i +: 8]};
      for (int k = 0; k < 8; k++) begin
        crc = crc[0] ? ((crc >> 1) ^ 16'hD008) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  function automatic int blocks_of_beats(input int beats);
    return (beats + 1) / 2;
  endfunction

  function automatic int quota_addr(input int port, input int vl);
    return 32'h1000 * (port + 1) + 32'h200 + 4 * vl;
  endfunction

  function automatic int credit_addr(input int port, input int vl);
    return 32'h1000 * (port + 1) + 32'h280 + 4 * vl;
  endfunction

  function automatic int counter_addr(input int port, input int outcome);
    return 32'h1000 * (port + 1) + 32'h300 + 4 * outcome;
  endfunction

  function automatic void expect_count(input int port, input int outcome, input bit certain);
    count_max[port][outcome]++;
    if (certain) begin
      count_min[port][outcome]++;
    end
  endfunction

  // A packet that may be cut or lost: any count from none to its own outcome or cut.
  function automatic void make_uncertain(input int port, input int outcome);
    count_min[port][outcome]--;
    count_max[port][COUNT_CUT]++;
  endfunction

  function automatic void push_item(input int port, input item_t item);
    tx_ctrl[port].push_back(item);
  endfunction

  function automatic item_t data_item(input int index);
    item_t item;
    item = '0;
    item.kind = ITEM_DATA;
    item.packet = index;
    return item;
  endfunction

  function automatic item_t fc_item(input int vl, input bit explicit_fctbs, input int fctbs,
                                    input int op, input bit corrupt);
    item_t item;
    item = '0;
    item.kind = ITEM_FC;
    item.vl = vl;
    item.explicit_fctbs = explicit_fctbs;
    item.fctbs = fctbs;
    item.op = op;
    item.corrupt = corrupt;
    return item;
  endfunction

  // TRANSMITTERS

  // A beat that this rx_clk edge computes is sampled on the next one, which must be at least the
  // seventh edge after the port left reset.
  function automatic bit beat_accepted(input int port);
    return $realtime + rx_period > ready_time[port] + (READY_EDGES - 1) * rx_period;
  endfunction

  function automatic bit credit_ok(input int port, input int vl, input int blocks);
    logic [11:0] room;
    if (vl >= DATA_VLS) begin
      return 1'b1;
    end
    if (!tx_limit_valid[port][vl]) begin
      return 1'b0;
    end
    room = tx_limit[port][vl] - tx_count[port][vl] - blocks;
    return room <= 12'd2048;
  endfunction

  // A start beat of a data packet: records, counts and the block count of the transmitter.
  function automatic void start_packet(input int port, input item_t item, input packet_t packet,
                                       input int beats);
    record_t record;
    bit certain;
    bit ready;
    certain = cycle >= uncertain_until[port];
    ready = beat_accepted(port);
    tx_certain[port] = certain && ready;
    tx_record_open[port] = 1'b0;
    if (packet.vl < DATA_VLS) begin
      tx_count[port][packet.vl] += blocks_of_beats(beats);
    end

    // A start beat sent while the core reset is low is dropped with its packet, so nothing
    // of it may be counted, requested or delivered.
    if (!core_rst_n) begin
      if (trace) begin
        $display("%0d: port %0d packet %0d sent inside the core reset", cycle, port, item.packet);
      end
      return;
    end

    // A start beat before the port takes beats is dropped with its packet and counts nothing.
    if (item.kind == ITEM_CUT) begin
      expect_count(port, COUNT_CUT, certain && ready);
      return;
    end
    expect_count(port, int'(packet.code), certain && ready);
    if (!certain) begin
      count_max[port][COUNT_CUT]++;
      count_max[port][COUNT_OVERFLOW]++;
    end
    if (packet.code != CODE_GOOD) begin
      return;
    end
    record = '0;
    record.packet = item.packet;
    record.oport = oport_seq[port][packet.vl][5:0];
    record.vl = packet.vl;
    record.blocks = packet.blocks;
    record.uncertain = !(certain && ready);
    record.started = cycle;
    record.ended = '1;
    oport_seq[port][packet.vl]++;
    expect_q[port][packet.vl].push_back(record);
    if (trace) begin
      $display("%0d: port %0d send VL %0d oport %0d blocks %0d packet %0d, may be lost %0b", cycle,
               port, packet.vl, record.oport, packet.blocks, item.packet, record.uncertain);
    end
    tx_record_open[port] = 1'b1;
    tx_record_vl[port] = packet.vl;
  endfunction

  function automatic void end_packet(input int port);
    int last;
    if (tx_record_open[port]) begin
      last = expect_q[port][tx_record_vl[port]].size() - 1;
      if (last >= 0) begin
        expect_q[port][tx_record_vl[port]][last].ended = cycle;
      end
    end
    tx_record_open[port] = 1'b0;
  endfunction

  // The link goes down in the middle of a packet: its end never comes.
  function automatic void abort_packet(input int port);
    int last;
    if (tx_busy[port] && tx_cur[port].kind == ITEM_DATA) begin
      if (tx_record_open[port]) begin
        last = expect_q[port][tx_record_vl[port]].size() - 1;
        if (last >= 0) begin
          if (!expect_q[port][tx_record_vl[port]][last].uncertain) begin
            make_uncertain(port, COUNT_GOOD);
          end
          void'(expect_q[port][tx_record_vl[port]].pop_back());
        end
      end else if (tx_certain[port] && tx_packet[port].code != CODE_GOOD) begin
        make_uncertain(port, int'(tx_packet[port].code));
      end
    end
    if (tx_busy[port] && tx_cur[port].kind == ITEM_CUT && tx_certain[port]) begin
      make_uncertain(port, COUNT_CUT);
    end
    tx_busy[port] = 1'b0;
    tx_record_open[port] = 1'b0;
  endfunction

  function automatic beat_t fc_beat(input int port, input item_t item);
    beat_t beat;
    logic [11:0] fctbs;
    logic [31:0] body;
    logic [15:0] lpcrc;
    bit good;
    bit certain;
    fctbs = item.explicit_fctbs ? item.fctbs : (item.vl < DATA_VLS ? tx_count[port][item.vl] : 12'd0);
    if (item.vl < DATA_VLS) begin
      tx_count[port][item.vl] = fctbs;
    end
    body = {8'h00, item.vl, 4'h0, fctbs[7:0], item.op, fctbs[11:8]};
    lpcrc = crc16(body);
    if (item.corrupt) begin
      lpcrc ^= 16'h0001;
    end
    beat = '0;
    beat.valid = 1'b1;
    beat.sop = 1'b1;
    beat.eop = 1'b1;
    beat.flow = 1'b1;
    beat.last_end = 5'd5;
    beat.data[47:0] = {lpcrc[15:8], lpcrc[7:0], body};
    good = !item.corrupt && item.op < 2 && item.vl < DATA_VLS;
    certain = cycle >= uncertain_until[port] && beat_accepted(port);
    restart_watch[port] = 1'b0;
    if (trace) begin
      $display("%0d: port %0d flow control VL %0d FCTBS %0d op %0d good %0b first cycle %0b", cycle,
               port, item.vl, fctbs, item.op, good, item.first_cycle);
    end
    if (!item.first_cycle) begin
      expect_count(port, good ? COUNT_FC_GOOD : COUNT_FC_BAD, certain);
      // A packet sampled ahead of the sixth rx edge after the ports leave reset is dropped for
      // certain, so the VL stays invalid.
      if (good && core_rst_n && $realtime + rx_period > ready_time[port] + (READY_EDGES - 3) * rx_period) begin
        expect_invalid[port][item.vl] = 1'b0;
      end
    end
    return beat;
  endfunction

  function automatic item_t next_stream_item(input int port);
    item_t item;
    int vl;
    packet_t packet;
    item = '0;
    item.kind = 4'hF;
    if (fc_period[port] > 0 && fc_timer[port] >= fc_period[port]) begin
      item = fc_item(fc_round[port], 1'b0, 0, 0, 1'b0);
      fc_round[port]++;
      if (fc_round[port] == DATA_VLS) begin
        fc_round[port] = 0;
        fc_timer[port] = 0;
      end
      return item;
    end
    for (int step = 0; step < DATA_VLS; step++) begin
      vl = (stream_next[port] + step) % DATA_VLS;
      if (tx_stream[port][vl].size() > 0) begin
        packet = packet_of(tx_stream[port][vl][0]);
        if (credit_ok(port, vl, packet.blocks) && idle_gap[port] + packet.beats < IDLE_SPACING) begin
          item = data_item(tx_stream[port][vl].pop_front());
          stream_next[port] = (vl + 1) % DATA_VLS;
          return item;
        end
      end
    end
    return item;
  endfunction

  // One rx_clk edge of a transmitter: the beat it drives for the next edge.
  function automatic beat_t tx_step(input int port);
    beat_t beat;
    item_t item;
    packet_t packet;
    logic [287:0] word;
    beat = '0;
    fc_timer[port]++;
    if (!link_up[port]) begin
      abort_packet(port);
      gap_next[port] = 1'b0;
      idle_gap[port] = 0;
      return beat;
    end
    if (gap_next[port]) begin
      gap_next[port] = 1'b0;
      gaps_sent[port]++;
      idle_gap[port] = 0;
      return beat;
    end
    if (!tx_busy[port]) begin
      item = '0;
      item.kind = 4'hF;
      while (tx_ctrl[port].size() > 0 && tx_ctrl[port][0].kind == ITEM_SKIP) begin
        item = tx_ctrl[port].pop_front();
        tx_count[port][item.vl] += item.fctbs;
        item.kind = 4'hF;
      end
      if (tx_ctrl[port].size() > 0) begin
        item = tx_ctrl[port][0];
        if (item.kind == ITEM_DATA || item.kind == ITEM_CUT) begin
          packet = packet_of(item.packet);
          if (!credit_ok(port, packet.vl, packet.blocks)) begin
            item.kind = 4'hF;
          end
        end
        if (item.kind != 4'hF) begin
          void'(tx_ctrl[port].pop_front());
        end
      end else if (stream_on[port]) begin
        item = next_stream_item(port);
      end
      if (item.kind == 4'hF) begin
        idle_gap[port] = 0;
        return beat;
      end
      tx_cur[port] = item;
      tx_busy[port] = 1'b1;
      tx_beat[port] = 0;
      if (item.kind == ITEM_FC) begin
        beat = fc_beat(port, item);
        tx_busy[port] = 1'b0;
        idle_gap[port]++;
        tx_beats_sent[port]++;
        return beat;
      end
      if (item.kind == ITEM_STRAY) begin
        tx_total[port] = item.packet;
      end else begin
        tx_packet[port] = packet_of(item.packet);
        tx_total[port] = item.kind == ITEM_CUT ? int'(item.beats) : int'(tx_packet[port].beats);
        start_packet(port, item, tx_packet[port], tx_total[port]);
        packets_started[port]++;
      end
    end
    item = tx_cur[port];
    beat.valid = 1'b1;
    if (item.kind == ITEM_STRAY) begin
      beat.data = {random_next(), random_next(), random_next(), random_next(),
                   random_next(), random_next(), random_next(), random_next()};
    end else begin
      packet = tx_packet[port];
      word = beat_mem[int'(packet.first) + tx_beat[port]];
      beat.data = word[255:0];
      beat.sop = tx_beat[port] == 0;
      beat.eop = item.kind == ITEM_DATA && tx_beat[port] == int'(packet.beats) - 1;
      beat.last_end = beat.eop ? packet.last_end : 5'd31;
      beat.oport = beat.sop ? oport_seq[port][packet.vl < DATA_VLS ? packet.vl : 0][5:0] - 6'd1 : 6'd0;
    end
    gap_next[port] = gaps_on && item.kind == ITEM_DATA && tx_beat[port] % 2 == 0
                     && tx_beat[port] + 1 < tx_total[port];
    tx_beat[port]++;
    idle_gap[port]++;
    tx_beats_sent[port]++;
    if (tx_beat[port] == tx_total[port]) begin
      tx_busy[port] = 1'b0;
      if (item.kind == ITEM_DATA) begin
        end_packet(port);
      end
    end
    return beat;
  endfunction

  // CREDIT MONITOR

  function automatic void credit_step(input int port);
    int vl;
    logic [11:0] limit;
    logic [11:0] ahead;
    logic [11:0] credit;
    if (!link_credit_valid[port]) begin
      return;
    end
    last_activity = cycle;
    vl = link_credit_vl[port];
    limit = link_credit_limit[port];
    if (trace) begin
      $display("%0d: port %0d credit VL %0d FCCL %0d (blocks sent %0d)", cycle, port, vl, limit,
               tx_count[port][vl]);
    end
    if (restart_watch[port]) begin
      fail($sformatf("port %0d VL %0d: credit update %0d after the link restart, before any flow-control packet",
                     port, vl, limit));
    end
    if (checks_on && core_rst_n && $realtime < ready_time[port] && !early_update[port]) begin
      fail($sformatf("port %0d VL %0d: credit update %0d before the port left reset", port, vl, limit));
      early_update[port] = 1'b1;
    end
    if (!checks_on || !core_rst_n || cycle < grace_until[port]) begin
      return;
    end
    if ($isunknown({link_credit_vl[port], link_credit_limit[port]})) begin
      fail($sformatf("port %0d: unknown credit update", port));
      return;
    end
    if (vl >= DATA_VLS) begin
      fail($sformatf("port %0d: credit update for VL %0d", port, vl));
      return;
    end
    if (expect_invalid[port][vl] && !invalid_update[port]) begin
      fail($sformatf("port %0d VL %0d: credit update %0d before a flow-control packet was taken",
                     port, vl, limit));
      invalid_update[port] = 1'b1;
    end
    if (seen_valid[port][vl]) begin
      ahead = limit - seen_last[port][vl];
      if (ahead == 12'd0 || ahead > 12'd2047) begin
        fail($sformatf("port %0d VL %0d: update %0d is not ahead of the last FCCL %0d",
                       port, vl, limit, seen_last[port][vl]));
      end
    end
    credit = limit - tx_count[port][vl];
    if (credit <= 12'd2048 && int'(credit) > quota_bound[port][vl]) begin
      fail($sformatf("port %0d VL %0d: FCCL %0d gives %0d blocks of credit over quota %0d",
                     port, vl, limit, credit, quota_bound[port][vl]));
    end
    if (split_on && vl == split_vl[port]) begin
      split_update[port].push_back(cycle);
      split_limit[port].push_back(limit);
    end
    seen_last[port][vl] = limit;
    seen_valid[port][vl] = 1'b1;
    tx_limit[port][vl] = limit;
    tx_limit_valid[port][vl] = 1'b1;
    check_total_credit(port, vl);
    // The update can come before the last beat shows, since the read is decided READ_LEAD early.
    if (probe_on[port] && vl == probe_vl[port] && !probe_done[port]) begin
      probe_update[port] = cycle;
      probe_done[port] = 1'b1;
      if (credit != quota[port][vl]) begin
        fail($sformatf("port %0d VL %0d: credit %0d after the packet left, quota %0d",
                       port, vl, credit, quota[port][vl]));
      end
    end
  endfunction

  // Every block of credit that the transmitters hold is charged to some VL, so all of it
  // together must fit in QUOTA_LIMIT.
  function automatic void check_total_credit(input int port, input int vl);
    int total;
    logic [11:0] credit;
    total = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < DATA_VLS; v++) begin
        credit = tx_limit[p][v] - tx_count[p][v];
        if (tx_limit_valid[p][v] && credit <= 12'd2048) begin
          total += int'(credit);
        end
      end
    end
    if (total > QUOTA_LIMIT) begin
      fail($sformatf("port %0d VL %0d: the transmitters hold %0d blocks of credit, above QUOTA_LIMIT",
                     port, vl, total));
    end
  endfunction

  // CROSSBAR MODEL

  function automatic void xbar_flush(input int port);
    for (int vl = 0; vl < DATA_VLS; vl++) begin
      expect_q[port][vl].delete();
      request_q[port][vl].delete();
    end
    deliver_q[port].delete();
    return_due[port].delete();
    deliver_active[port] = 1'b0;
    blocks_started[port] = 0;
    returns_driven[port] = 0;
    return_last[port] = 1'b0;
  endfunction

  function automatic void request_step(input int port);
    int vl;
    record_t record;
    int pending;
    int match;
    if (!xbar_req_valid[port]) begin
      return;
    end
    last_activity = cycle;
    vl = xbar_req_vl[port];
    if (trace) begin
      $display("%0d: port %0d request VL %0d oport %0d blocks %0d", cycle, port, vl,
               xbar_req_oport[port], xbar_req_blocks[port]);
    end
    if (request_log_on) begin
      request_log[port].push_back(vl);
    end
    if (vl >= DATA_VLS) begin
      fail($sformatf("port %0d: request on VL %0d", port, vl));
      return;
    end
    match = -1;
    for (int i = 0; i < expect_q[port][vl].size() && i < 63; i++) begin
      if (expect_q[port][vl][i].oport == xbar_req_oport[port]
          && expect_q[port][vl][i].blocks == 8'(xbar_req_blocks[port])) begin
        match = i;
        break;
      end
    end
    if (match < 0) begin
      fail($sformatf("port %0d VL %0d: request (oport %0d, %0d blocks) for no packet sent", port, vl,
                     xbar_req_oport[port], xbar_req_blocks[port]));
      return;
    end
    for (int i = 0; i < match; i++) begin
      record = expect_q[port][vl].pop_front();
      if (!record.uncertain) begin
        fail($sformatf("port %0d VL %0d: packet %0d (oport %0d, %0d blocks) skipped by the requests",
                       port, vl, record.packet, record.oport, record.blocks));
      end
    end
    record = expect_q[port][vl][0];
    void'(expect_q[port][vl].pop_front());
    record.requested = cycle;
    record.ripe = cycle + random_range(2, 6);
    request_q[port][vl].push_back(record);
    pending = 0;
    for (int v = 0; v < DATA_VLS; v++) begin
      pending += request_q[port][v].size();
    end
    if (pending > WALK_QUEUE) begin
      fail($sformatf("port %0d: %0d requests waiting for a grant, above WALK_QUEUE", port, pending));
    end
  endfunction

  function automatic void beat_step(input int port);
    packet_t packet;
    logic [287:0] expected;
    logic [255:0] mask;
    int index;
    if (!xbar_valid[port]) begin
      return;
    end
    last_activity = cycle;
    if (window_on) begin
      window_out_beats++;
    end
    if (split_on) begin
      split_beat[port].push_back(cycle);
    end
    if (chain_on && port == 0) begin
      if (chain_beats == 0) begin
        chain_first = cycle;
      end
      chain_last = cycle;
      chain_beats++;
    end
    if (!deliver_active[port]) begin
      if (!xbar_sop[port]) begin
        fail($sformatf("port %0d: read-link beat outside a packet", port));
        return;
      end
      if (deliver_q[port].size() == 0) begin
        fail($sformatf("port %0d: read-link packet that was never granted", port));
        return;
      end
      deliver_cur[port] = deliver_q[port].pop_front();
      deliver_active[port] = 1'b1;
      deliver_beat[port] = 0;
      if (probe_on[port] && probe_first[port] == 0) begin
        probe_first[port] = cycle;
        probe_stream[port] = int'(cycle - 1 - probe_grant[port]);
      end
    end else if (xbar_sop[port]) begin
      fail($sformatf("port %0d: start beat inside a packet", port));
    end
    packet = packet_of(deliver_cur[port].packet);
    index = deliver_beat[port];
    expected = beat_mem[int'(packet.first) + index];
    mask = '1;
    if (index == int'(packet.beats) - 1) begin
      mask = {256{1'b1}} >> (8 * (31 - int'(packet.last_end)));
    end
    if ((xbar_data[port][255:0] & mask) !== (expected[255:0] & mask)) begin
      for (int i = 0; i < 32; i++) begin
        if (mask[8*i] && xbar_data[port][8*i +: 8] !== expected[8*i +: 8]) begin
          fail($sformatf("port %0d VL %0d oport %0d: beat %0d of packet %0d, byte %0d is %02h, expected %02h",
                         port, deliver_cur[port].vl, deliver_cur[port].oport, index,
                         deliver_cur[port].packet, i, xbar_data[port][8*i +: 8], expected[8*i +: 8]));
          break;
        end
      end
    end
    if (xbar_data[port][287:256] !== secded(xbar_data[port][255:0])) begin
      fail($sformatf("port %0d: beat %0d of packet %0d has check bits %08h, expected %08h",
                     port, index, deliver_cur[port].packet, xbar_data[port][287:256],
                     secded(xbar_data[port][255:0])));
    end
    if (xbar_eop[port] !== (index == int'(packet.beats) - 1)) begin
      fail($sformatf("port %0d: end flag %0b on beat %0d of a %0d-beat packet", port,
                     xbar_eop[port], index, packet.beats));
    end
    if (xbar_eop[port] && xbar_end[port] !== packet.last_end) begin
      fail($sformatf("port %0d: end offset %0d, expected %0d", port, xbar_end[port], packet.last_end));
    end
    if (index % 2 == 0) begin
      blocks_started[port]++;
      if (blocks_started[port] > XBAR_CREDITS + returns_driven[port] - int'(return_last[port])) begin
        fail($sformatf("port %0d: block sent with no read-link credit", port));
      end
      return_due[port].push_back(cycle + random_range(2, 6));
    end
    deliver_beat[port]++;
    if (xbar_eop[port] || deliver_beat[port] >= int'(packet.beats)) begin
      deliver_active[port] = 1'b0;
      delivered_good[port]++;
      if (trace) begin
        $display("%0d: port %0d delivered VL %0d oport %0d", cycle, port, deliver_cur[port].vl,
                 deliver_cur[port].oport);
      end
      if (probe_on[port]) begin
        probe_eop[port] = cycle;
      end
    end
  endfunction

  function automatic int pick_grant(input int port);
    int choices [$];
    longint oldest;
    int vl;
    vl = -1;
    if (grant_mode[port] == GRANT_SLOW) begin
      if (cycle - last_grant[port] < grant_interval[port]) begin
        return -1;
      end
      oldest = 64'h7FFF_FFFF_FFFF_FFFF;
      for (int v = 0; v < DATA_VLS; v++) begin
        if (request_q[port][v].size() > 0 && request_q[port][v][0].requested < oldest) begin
          oldest = request_q[port][v][0].requested;
          vl = v;
        end
      end
      return vl;
    end
    for (int v = 0; v < DATA_VLS; v++) begin
      if (request_q[port][v].size() > 0 && (!hold_vl[port][v] || (v == 0 && release_count[port] > 0))) begin
        if (grant_mode[port] == GRANT_NOW || grant_now[port] || request_q[port][v][0].ripe <= cycle) begin
          choices.push_back(v);
        end
      end
    end
    if (choices.size() == 0) begin
      return -1;
    end
    return choices[random_range(0, choices.size() - 1)];
  endfunction

  // One core_clk edge on the north side: grant and credit return for the next edge.
  function automatic logic [5:0] xbar_step(input int port);
    int vl;
    logic grant;
    logic credit;
    grant = 1'b0;
    credit = 1'b0;
    vl = 0;
    if (!core_rst_n || cycle < xbar_reset_until) begin
      if (checks_on && xbar_valid[port] && cycle > core_reset_at + 4) begin
        fail($sformatf("port %0d: read-link beat during core reset", port));
      end
      xbar_flush(port);
      delivered_good[port] = 0;
      return '0;
    end
    if (checks_on) begin
      if ($isunknown({xbar_valid[port], xbar_req_valid[port], link_credit_valid[port]})
          || (xbar_valid[port] && $isunknown({xbar_sop[port], xbar_eop[port], xbar_end[port]}))
          || (xbar_req_valid[port] && $isunknown({xbar_req_vl[port], xbar_req_oport[port],
                                                   xbar_req_blocks[port]}))) begin
        fail($sformatf("port %0d: unknown control output", port));
      end
      credit_step(port);
      request_step(port);
      beat_step(port);
    end
    return_last[port] = 1'b0;
    if (!credit_hold[port] && return_due[port].size() > 0 && return_due[port][0] <= cycle) begin
      void'(return_due[port].pop_front());
      credit = 1'b1;
      returns_driven[port]++;
      return_last[port] = 1'b1;
    end
    if (!hold[port]) begin
      vl = pick_grant(port);
      if (vl >= 0) begin
        grant = 1'b1;
        if (hold_vl[port][vl]) begin
          release_count[port]--;
        end
        deliver_q[port].push_back(request_q[port][vl].pop_front());
        if (trace) begin
          $display("%0d: port %0d grant VL %0d", cycle, port, vl);
        end
        last_grant[port] = cycle;
        last_activity = cycle;
        grant_now[port] = 1'b0;
        if (probe_on[port] && probe_grant[port] == 0) begin
          probe_grant[port] = cycle;
        end
      end
    end
    return {credit, grant, vl[3:0]};
  endfunction

  // CLOCKS

  initial begin
    core_clk = 1'b0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    hclk = 1'b0;
    #(0.37 * hclk_period);
    forever begin
      #(hclk_period / 2.0);
      hclk = ~hclk;
    end
  end

  // Toggled only to prove the clock; nothing is shifted while scan_mode is low.
  initial begin
    scan_clk = 1'b0;
    #(0.21 * scan_period);
    forever begin
      #(scan_period / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  for (genvar gp = 0; gp < PORTS; gp++) begin : g_port
    // Edges at exact multiples of the rx period, so the 0.07 ps drift against core_clk adds up.
    initial begin
      real next_edge;
      rx_clk[gp] = 1'b0;
      next_edge = core_period * (0.13 + 0.21 * gp);
      forever begin
        #(next_edge - $realtime);
        rx_clk[gp] = ~rx_clk[gp];
        next_edge = next_edge + rx_period / 2.0;
      end
    end

    always @(posedge rx_clk[gp]) begin
      beat_t beat;
      beat = tx_step(gp);
      if (beat.valid && window_on) begin
        window_in_beats++;
      end
      if (beat.valid) begin
        last_activity = cycle;
      end
      link_next[gp] = beat;
    end

    always @(negedge rx_clk[gp]) begin
      link_valid[gp] <= link_next[gp].valid;
      link_sop[gp] <= link_next[gp].sop;
      link_eop[gp] <= link_next[gp].eop;
      link_end[gp] <= link_next[gp].last_end;
      link_flow[gp] <= link_next[gp].flow;
      link_oport[gp] <= link_next[gp].oport;
      link_data[gp] <= link_next[gp].data;
    end

    always @(posedge core_clk) begin
      north_next[gp] = xbar_step(gp);
    end

    always @(negedge core_clk) begin
      xbar_credit[gp] <= north_next[gp][5];
      xbar_grant_valid[gp] <= north_next[gp][4];
      xbar_grant_vl[gp] <= north_next[gp][3:0];
    end
  end

  // A task on a falling edge reads the number of the next rising edge, the first to sample its pins.
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // STIMULUS STEPS
  // Every input of the design changes on the falling edge of its own clock, and the design and the
  // checks sample it on the rising edge. The edge processes compute their pins at the rising edge
  // and drive them half a cycle later. A task must not drive at a rising edge either: in Verilator
  // a task resumed there runs ahead of that edge's processes, and they would see its assignments.

  task automatic core_step();
    @(negedge core_clk);
  endtask

  task automatic hclk_step();
    @(negedge hclk);
  endtask

  task automatic rx_step(input int port);
    @(negedge rx_clk[port]);
  endtask

  // AHB-LITE MASTER AND CHECKS

  task automatic ahb_access(input bit write, input int addr, input logic [31:0] wdata,
                            input int size, input bit aligned, output logic [31:0] rdata,
                            output bit error, output bit aborted);
    while (ahb_busy) begin
      hclk_step();
    end
    ahb_busy = 1'b1;
    aborted = 1'b0;
    error = 1'b0;
    rdata = '0;
    // An aligned access starts where the caller stands, on a falling edge of hclk, and so
    // does one that follows the last transfer at once.
    if (!aligned && $realtime != ahb_free_at) begin
      hclk_step();
    end
    ahb_sel = 1'b1;
    ahb_trans = transfer_kind;
    ahb_addr = addr[15:0];
    ahb_write = write;
    ahb_size = size[2:0];
    hclk_step();
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_wdata = write ? wdata : 32'h0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        aborted = 1'b1;
        break;
      end
      if (ahb_readyout) begin
        rdata = ahb_rdata;
        error = ahb_resp;
        break;
      end
    end
    ahb_done_cycle = cycle;
    hclk_step();
    ahb_free_at = $realtime;
    ahb_busy = 1'b0;
  endtask

  task automatic reg_write(input int addr, input logic [31:0] value, input bit expect_error);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int port;
    int vl;
    bit is_quota;
    port = addr / 32'h1000 - 1;
    vl = (addr % 32'h1000 - 32'h200) / 4;
    is_quota = addr >= 32'h1000 && port < PORTS && addr % 32'h1000 >= 32'h200
               && addr % 32'h1000 < 32'h200 + 4 * DATA_VLS && addr % 4 == 0;
    if (is_quota) begin
      quota_settle[port][vl] = 0;
      if (int'(value[11:0]) > quota_bound[port][vl]) begin
        quota_bound[port][vl] = int'(value[11:0]);
      end
    end
    ahb_access(1'b1, addr, value, 2, 1'b0, rdata, error, aborted);
    if (error != expect_error) begin
      fail($sformatf("write %04h = %08h: response %s, expected %s", addr, value,
                     error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    end
    if (is_quota && !error) begin
      quota[port][vl] = int'(value[11:0]);
    end
    if (is_quota) begin
      quota_settle[port][vl] = ahb_done_cycle + 16;
    end
  endtask

  task automatic reg_read(input int addr, output logic [31:0] value, output bit error);
    bit aborted;
    ahb_access(1'b0, addr, 32'h0, 2, 1'b0, value, error, aborted);
  endtask

  task automatic reg_expect(input int addr, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    bit error;
    reg_read(addr, value, error);
    if (error) begin
      fail($sformatf("read %04h: ERROR response", addr));
    end else if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("read %04h: %08h, expected %08h (mask %08h)", addr, value, expected, mask));
    end
  endtask

  // An IDLE or BUSY transfer is answered OKAY with no wait state and changes nothing.
  task automatic ahb_idle(input logic [1:0] kind, input bit write, input int addr,
                          input logic [31:0] wdata);
    while (ahb_busy) begin
      hclk_step();
    end
    ahb_busy = 1'b1;
    hclk_step();
    ahb_sel = 1'b1;
    ahb_trans = kind;
    ahb_addr = addr[15:0];
    ahb_write = write;
    ahb_size = 3'd2;
    hclk_step();
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_wdata = wdata;
    @(posedge hclk);
    if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0) begin
      fail($sformatf("%s transfer at %04h: HREADYOUT %0b HRESP %0b, expected OKAY at once",
                     kind == 2'b00 ? "IDLE" : "BUSY", addr, ahb_readyout, ahb_resp));
    end
    hclk_step();
    ahb_busy = 1'b0;
  endtask

  // Quota bounds fall back to the register value once an update with the old quota has left.
  always @(posedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < DATA_VLS; v++) begin
        if (quota_settle[p][v] != 0 && cycle >= quota_settle[p][v]) begin
          quota_bound[p][v] = quota[p][v];
          quota_settle[p][v] = 0;
        end
      end
    end
  end

  logic ahb_data_phase = 1'b0;
  logic ahb_error_first = 1'b0;
  int   hreset_cycles = 0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      hreset_cycles <= hreset_cycles + 1;
      ahb_data_phase <= 1'b0;
      ahb_error_first <= 1'b0;
      if (checks_on && hreset_cycles > 1 && ahb_readyout !== 1'b1) begin
        fail("HREADYOUT not high during hresetn");
      end
    end else begin
      hreset_cycles <= 0;
      if (trace && (ahb_sel || ahb_data_phase || !ahb_readyout || ahb_resp)) begin
        $display("%0d: AHB sel %0b trans %0d addr %04h write %0b size %0d | readyout %0b resp %0b rdata %08h",
                 cycle, ahb_sel, ahb_trans, ahb_addr, ahb_write, ahb_size, ahb_readyout, ahb_resp,
                 ahb_rdata);
      end
      if (checks_on) begin
        if ($isunknown({ahb_readyout, ahb_resp})) begin
          fail("unknown HREADYOUT or HRESP");
        end
        if (ahb_error_first && !(ahb_resp && ahb_readyout)) begin
          fail("ERROR response not completed in its second cycle");
        end
        if (ahb_resp && ahb_readyout && !ahb_error_first) begin
          fail("ERROR response of one cycle");
        end
        if (!ahb_data_phase && (!ahb_readyout || ahb_resp)) begin
          fail("wait state or ERROR with no transfer in its data phase");
        end
      end
      ahb_error_first <= ahb_resp && !ahb_readyout;
      if (ahb_readyout) begin
        ahb_data_phase <= ahb_sel && ahb_trans[1];
      end
    end
  end

  property error_two_cycles;
    @(posedge hclk) disable iff (!hresetn || !checks_on)
      (ahb_resp && !ahb_readyout) |=> (ahb_resp && ahb_readyout);
  endproperty

  property no_credit_on_bad_vl;
    @(posedge core_clk) disable iff (!core_rst_n || !checks_on)
      link_credit_valid[0] |-> link_credit_vl[0] < 4'(DATA_VLS);
  endproperty

  property grant_on_request;
    @(posedge core_clk) disable iff (!core_rst_n || !checks_on)
      xbar_grant_valid[0] |-> xbar_grant_vl[0] < 4'(DATA_VLS);
  endproperty

  assert property (error_two_cycles);
  assert property (no_credit_on_bad_vl);
  assert property (grant_on_request);

  // SEQUENCING HELPERS

  // A change of hold moves the crossbar model, so wait_quiet counts it as activity.
  function automatic void set_hold(input int port, input bit value);
    hold[port] = value;
    last_activity = cycle;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) core_step();
  endtask

  function automatic bit tx_idle();
    for (int p = 0; p < PORTS; p++) begin
      if (tx_busy[p] || tx_ctrl[p].size() > 0) begin
        return 1'b0;
      end
      if (stream_on[p]) begin
        for (int v = 0; v < DATA_VLS; v++) begin
          if (tx_stream[p][v].size() > 0) begin
            return 1'b0;
          end
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic bit xbar_idle();
    for (int p = 0; p < PORTS; p++) begin
      if (deliver_q[p].size() > 0 || deliver_active[p] || return_due[p].size() > 0) begin
        return 1'b0;
      end
      for (int v = 0; v < DATA_VLS; v++) begin
        if (!hold[p] && (!hold_vl[p][v] || (v == 0 && release_count[p] > 0))
            && (request_q[p][v].size() > 0 || expect_q[p][v].size() > 0)) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // Waits until nothing has moved for QUIET_CYCLES, then checks that every packet has left.
  task automatic wait_quiet();
    longint start;
    start = cycle;
    core_step();
    while (!tx_idle() || ahb_busy || cycle - last_activity < QUIET_CYCLES
           || (!xbar_idle() && cycle - last_activity < 4 * QUIET_CYCLES)) begin
      core_step();
      if (cycle - start > 40000) begin
        fail("no quiet point within 40000 cycles");
        return;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (hold[p]) begin
        continue;
      end
      for (int v = 0; v < DATA_VLS; v++) begin
        if (hold_vl[p][v]) begin
          continue;
        end
        while (expect_q[p][v].size() > 0 && expect_q[p][v][0].uncertain) begin
          void'(expect_q[p][v].pop_front());
        end
        if (expect_q[p][v].size() > 0 || request_q[p][v].size() > 0) begin
          fail($sformatf("port %0d VL %0d: %0d packets never requested, %0d never granted", p, v,
                         expect_q[p][v].size(), request_q[p][v].size()));
          expect_q[p][v].delete();
          request_q[p][v].delete();
        end
      end
      if (deliver_q[p].size() > 0 || deliver_active[p]) begin
        fail($sformatf("port %0d: %0d granted packets never delivered", p, deliver_q[p].size()));
        deliver_q[p].delete();
        deliver_active[p] = 1'b0;
      end
      if (blocks_started[p] != returns_driven[p]) begin
        fail($sformatf("port %0d: %0d read-link credits not returned", p,
                       blocks_started[p] - returns_driven[p]));
      end
    end
  endtask

  task automatic push_set(input int port, input int set);
    for (int i = 0; i < set_mem[3 + 2 * set]; i++) begin
      push_item(port, data_item(set_mem[2 + 2 * set] + i));
    end
  endtask

  task automatic link_init(input int port);
    for (int v = 0; v < DATA_VLS; v++) begin
      push_item(port, fc_item(v, 1'b1, 0, 1, 1'b0));
    end
  endtask

  task automatic fc_round_now(input int port);
    for (int v = 0; v < DATA_VLS; v++) begin
      push_item(port, fc_item(v, 1'b0, 0, 0, 1'b0));
    end
  endtask

  task automatic wait_credit_valid();
    longint start;
    bit ready;
    start = cycle;
    do begin
      core_step();
      ready = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        for (int v = 0; v < DATA_VLS; v++) begin
          ready &= tx_limit_valid[p][v];
        end
      end
      if (cycle - start > 2000) begin
        fail("no credit update on some VL within 2000 cycles of link initialization");
        return;
      end
    end while (!ready);
  endtask

  function automatic void first_cycle_fc(input int port);
    item_t item;
    item = fc_item(0, 1'b1, 0, 1, 1'b0);
    item.first_cycle = 1'b1;
    tx_ctrl[port].push_front(item);
    fc_timer[port] = 0;
    fc_round[port] = 0;
  endfunction

  task automatic assert_core_reset(input int length, input int first_cycle_port);
    core_reset_at = cycle;
    core_rst_n = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < DATA_VLS; v++) begin
        expect_invalid[p][v] = 1'b1;
        seen_valid[p][v] = 1'b0;
      end
      for (int k = 0; k < 8; k++) begin
        count_min[p][k] = 0;
        count_max[p][k] = 0;
      end
      grace_until[p] = cycle + RESET_GRACE;
      uncertain_until[p] = 64'h7FFF_FFFF_FFFF_FFFF;
      ready_time[p] = 1.0e18;
      if (tx_busy[p] && tx_cur[p].kind != ITEM_FC) begin
        count_max[p][COUNT_CUT]++;
      end
    end
    wait_cycles(length);
    core_rst_n = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      ready_time[p] = $realtime + PORT_READY_CYCLES * core_period;
      early_update[p] = 1'b0;
      invalid_update[p] = 1'b0;
      uncertain_until[p] = cycle;
    end
    if (first_cycle_port >= 0) begin
      first_cycle_fc(first_cycle_port);
    end
    core_step();
  endtask

  // The AHB slave's core side leaves reset two core edges after the ports, and a transfer is
  // served from the fourth hclk edge after that. ahb_access adds one more hclk step of its own.
  task automatic wait_registers_ready();
    while ($realtime < ready_time[0] + 2 * core_period) begin
      core_step();
    end
    repeat (3) hclk_step();
  endtask

  task automatic link_down(input int port);
    link_up[port] = 1'b0;
    invalid_update[port] = 1'b0;
    rx_rst_n[port] = 1'b0;
    grace_until[port] = cycle + RESET_GRACE;
    for (int v = 0; v < DATA_VLS; v++) begin
      for (int i = 0; i < expect_q[port][v].size(); i++) begin
        if (!expect_q[port][v][i].uncertain
            && (expect_q[port][v][i].ended == '1 || cycle - expect_q[port][v][i].ended < UNCERTAIN_CYCLES)) begin
          expect_q[port][v][i].uncertain = 1'b1;
          make_uncertain(port, COUNT_GOOD);
        end
      end
      expect_invalid[port][v] = 1'b1;
      seen_valid[port][v] = 1'b0;
      tx_count[port][v] = '0;
      tx_limit_valid[port][v] = 1'b0;
    end
  endtask

  task automatic link_release(input int port);
    uncertain_until[port] = cycle + 16;
    rx_rst_n[port] = 1'b1;
    link_up[port] = 1'b1;
  endtask

  // Every link restarts together between packets, since a quota can only be raised while no VL
  // holds credit with the peer.
  task automatic restart_links();
    wait_quiet();
    for (int p = 0; p < PORTS; p++) begin
      rx_step(p);
      link_down(p);
    end
    wait_cycles(16);
    for (int p = 0; p < PORTS; p++) begin
      rx_step(p);
      link_release(p);
    end
    wait_cycles(40);
  endtask

  // A link restart between packets, with the receive reset at its minimum length.
  task automatic link_restart(input int port);
    rx_step(port);
    link_down(port);
    wait_cycles(16);
    rx_step(port);
    link_release(port);
    wait_cycles(40);
  endtask

  // RUN

  task automatic load_data();
    $readmemh("tests/cases/beats.hex", beat_mem);
    $readmemh("tests/cases/packets.hex", packet_mem);
    $readmemh("tests/cases/sets.hex", set_mem);
    $readmemh("tests/cases/secded.hex", secded_mask);
    $readmemh("tests/cases/arbitration.hex", arb_mem);
    $readmemh("tests/cases/flow_control.hex", fc_vectors);
    for (int i = 0; i < 16; i++) begin
      if (crc16(fc_vectors[i][31:0]) != fc_vectors[i][47:32]) begin
        fail($sformatf("bench LPCRC function disagrees with the model on vector %0d", i));
      end
    end
    for (int i = 0; i < 64; i++) begin
      if (secded(beat_mem[i][255:0]) != beat_mem[i][287:256]) begin
        fail($sformatf("bench SEC-DED function disagrees with the model on beat %0d", i));
      end
    end
  endtask

  task automatic initialise();
    for (int p = 0; p < PORTS; p++) begin
      rx_rst_n[p] = 1'b1;
      link_valid[p] = 1'b0;
      link_sop[p] = 1'b0;
      link_eop[p] = 1'b0;
      link_end[p] = '0;
      link_flow[p] = 1'b0;
      link_oport[p] = '0;
      link_data[p] = '0;
      xbar_credit[p] = 1'b0;
      xbar_grant_valid[p] = 1'b0;
      xbar_grant_vl[p] = '0;
      tx_cur[p] = '0;
      tx_packet[p] = '0;
      tx_busy[p] = 1'b0;
      tx_beat[p] = 0;
      tx_total[p] = 0;
      link_up[p] = 1'b0;
      stream_on[p] = 1'b0;
      stream_next[p] = 0;
      idle_gap[p] = 0;
      fc_period[p] = 0;
      fc_timer[p] = 0;
      fc_round[p] = 0;
      uncertain_until[p] = 0;
      ready_time[p] = 0.0;
      early_update[p] = 1'b0;
      invalid_update[p] = 1'b0;
      tx_record_open[p] = 1'b0;
      tx_record_vl[p] = 0;
      tx_beats_sent[p] = 0;
      packets_started[p] = 0;
      tx_certain[p] = 1'b0;
      gap_next[p] = 1'b0;
      gaps_sent[p] = 0;
      restart_watch[p] = 1'b0;
      grace_until[p] = 0;
      deliver_cur[p] = '0;
      deliver_active[p] = 1'b0;
      deliver_beat[p] = 0;
      blocks_started[p] = 0;
      returns_driven[p] = 0;
      return_last[p] = 1'b0;
      grant_mode[p] = GRANT_RANDOM;
      grant_interval[p] = 8;
      hold[p] = 1'b0;
      hold_vl[p] = '0;
      release_count[p] = 0;
      credit_hold[p] = 1'b0;
      grant_now[p] = 1'b0;
      last_grant[p] = 0;
      delivered_good[p] = 0;
      probe_on[p] = 1'b0;
      probe_vl[p] = 0;
      probe_grant[p] = 0;
      probe_first[p] = 0;
      probe_eop[p] = 0;
      probe_update[p] = 0;
      probe_stream[p] = 0;
      probe_done[p] = 1'b0;
      for (int v = 0; v < DATA_VLS; v++) begin
        tx_count[p][v] = '0;
        tx_limit[p][v] = '0;
        tx_limit_valid[p][v] = 1'b0;
        oport_seq[p][v] = 0;
        seen_last[p][v] = '0;
        seen_valid[p][v] = 1'b0;
        expect_invalid[p][v] = 1'b1;
        quota[p][v] = QUOTA_DEFAULT;
        quota_bound[p][v] = QUOTA_DEFAULT;
        quota_settle[p][v] = 0;
      end
      for (int k = 0; k < 8; k++) begin
        count_min[p][k] = 0;
        count_max[p][k] = 0;
      end
    end
  endtask

  // Every reset low together, then the free lists are rebuilt.
  task automatic power_on(input int length);
    // The asynchronous resets fall ahead of the first clock edge, so that the reset synchronizers
    // assert at once and no assertion of the design sees an unknown reset.
    #(0.01);
    core_rst_n = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      rx_rst_n[p] = 1'b0;
    end
    hresetn = 1'b0;
    wait_cycles(length);
    checks_on = 1'b1;
    hclk_step();
    hresetn = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      rx_step(p);
      link_release(p);
    end
    core_step();
    core_rst_n = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      ready_time[p] = $realtime + PORT_READY_CYCLES * core_period;
    end
    wait_cycles(200);
    for (int p = 0; p < PORTS; p++) begin
      uncertain_until[p] = 0;
    end
  endtask

  // The counters that every run can predict, and the FCCL of every valid VL against the bench's
  // own count. The model's scripts read the counters and credit registers against the model, and
  // a script that ends with those reads at rest leaves only the FCCL check here.
  task automatic check_final();
    logic [31:0] value;
    bit error;
    if (!script_checked) begin
      reg_expect(32'h0008, BLOCKS, 32'hFFF);
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 8 && !script_checked; k++) begin
        if (k != COUNT_GOOD && k != COUNT_CUT && k != COUNT_OVERFLOW && k != COUNT_FC_GOOD) begin
          continue;
        end
        reg_read(counter_addr(p, k), value, error);
        if (error) begin
          fail($sformatf("port %0d counter %0d: ERROR response", p, k));
        end else if (k == COUNT_GOOD && int'(value) != delivered_good[p]) begin
          fail($sformatf("port %0d: good counter %0d, %0d packets delivered", p, value,
                         delivered_good[p]));
        end else if (int'(value) < count_min[p][k] || int'(value) > count_max[p][k]) begin
          fail($sformatf("port %0d counter %0d: %0d, expected %0d to %0d", p, k, value,
                         count_min[p][k], count_max[p][k]));
        end
      end
      for (int v = 0; v < DATA_VLS; v++) begin
        if (!tx_limit_valid[p][v]) begin
          continue;
        end
        if (tx_limit[p][v] != 12'(tx_count[p][v] + quota[p][v])) begin
          fail($sformatf("port %0d VL %0d: FCCL %0d at rest, expected blocks sent %0d + quota %0d",
                         p, v, tx_limit[p][v], tx_count[p][v], quota[p][v]));
        end
      end
    end
  endtask

  task automatic load_streams(input int set, input int repeats, input int only_vl);
    int start;
    int count;
    packet_t packet;
    start = set_mem[2 + 2 * set];
    count = set_mem[3 + 2 * set];
    for (int r = 0; r < repeats; r++) begin
      for (int i = 0; i < count; i++) begin
        packet = packet_of(start + i);
        if (only_vl < 0 || int'(packet.vl) == only_vl) begin
          tx_stream[i % PORTS][packet.vl].push_back(start + i);
        end
      end
    end
  endtask

  task automatic measure(input int settle, input int length, input string label);
    real in_gbps;
    real out_gbps;
    wait_cycles(settle);
    window_in_beats = 0;
    window_out_beats = 0;
    window_start = $realtime;
    window_on = 1'b1;
    wait_cycles(length);
    window_on = 1'b0;
    window_end = $realtime;
    in_gbps = 256.0 * real'(window_in_beats) / (window_end - window_start);
    out_gbps = 256.0 * real'(window_out_beats) / (window_end - window_start);
    $display("FIGURE in_gbps %0.1f", in_gbps);
    $display("FIGURE out_gbps %0.1f", out_gbps);
    if (label != "") begin
      if (in_gbps < 1590.0) begin
        fail($sformatf("%s: input at %0.1f Gb/s, below line rate", label, in_gbps));
      end
      if (out_gbps < 1590.0) begin
        fail($sformatf("%s: output at %0.1f Gb/s, below line rate", label, out_gbps));
      end
    end
  endtask

  // TESTS

  task automatic test_workload();
    longint start;
    load_streams(SET_WORKLOAD, 1, -1);
    for (int p = 0; p < PORTS; p++) begin
      idle_gap[p] = 0;
      stream_on[p] = 1'b1;
    end
    measure(300, 2000, "");
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < DATA_VLS; v++) begin
        tx_stream[p][v].delete();
      end
    end

    // GAPS INSIDE BLOCKS
    // Short packets on every port with an idle rx cycle between the two beats of each
    // block, while the grants go on reading the same banks.
    load_streams(SET_MIXED, 1, -1);
    gaps_on = 1'b1;
    start = cycle;
    while (!tx_idle() && cycle - start < 4000) begin
      core_step();
    end
    gaps_on = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (gaps_sent[p] < 50) begin
        fail($sformatf("port %0d: %0d gaps inside blocks, expected at least 50", p, gaps_sent[p]));
      end
    end
  endtask

  task automatic one_vl_stream(input int set, input int repeats, input string label);
    load_streams(set, repeats, 0);
    for (int p = 0; p < PORTS; p++) begin
      idle_gap[p] = 0;
      stream_on[p] = 1'b1;
    end
    measure(150, 400, label);
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < DATA_VLS; v++) begin
        tx_stream[p][v].delete();
      end
    end
  endtask

  // Every port on VL 0 alone, first with 5-beat and then with 1-beat packets.
  task automatic test_one_vl();
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 1; v < 6; v++) begin
        reg_write(quota_addr(p, v), 2, 1'b0);
      end
      reg_write(quota_addr(p, 0), 300, 1'b0);
    end
    for (int p = 0; p < PORTS; p++) begin
      link_init(p);
    end
    wait_credit_valid();
    one_vl_stream(SET_FIVE_BEAT, 9, "one VL, 5-beat packets");
    wait_quiet();
    one_vl_stream(SET_ONE_BEAT, 44, "one VL, 1-beat packets");
    wait_quiet();
    short_chain();
  endtask

  // Two-beat packets queued on VL 0 of port 0 with its grants held, then granted as fast as
  // they are requested. Each packet needs its own descriptor, so the output shows whether
  // the prefetch keeps up with one packet every two cycles.
  task automatic short_chain();
    int index;
    longint start;
    real gbps;
    packet_t packet;
    index = -1;
    for (int i = 0; i < int'(set_mem[1]) && index < 0; i++) begin
      packet = packet_of(i);
      if (packet.beats == 8'd2 && packet.vl == 4'd0 && packet.code == 3'(CODE_GOOD)) begin
        index = i;
      end
    end
    if (index < 0) begin
      fail("no good two-beat packet on VL 0 in the test data");
      return;
    end
    set_hold(0, 1'b1);
    grant_mode[0] = GRANT_NOW;
    for (int i = 0; i < CHAIN_PACKETS; i++) begin
      push_item(0, data_item(index));
    end
    while (!tx_idle()) begin
      core_step();
    end
    wait_cycles(QUIET_CYCLES);

    chain_beats = 0;
    chain_on = 1'b1;
    set_hold(0, 1'b0);
    start = cycle;
    while (chain_beats < 2 * CHAIN_PACKETS && cycle - start < 2000) begin
      core_step();
    end
    chain_on = 1'b0;
    if (chain_beats < 2 * CHAIN_PACKETS) begin
      fail($sformatf("port 0: %0d of %0d beats of the short packets left", chain_beats,
                     2 * CHAIN_PACKETS));
      return;
    end
    gbps = 256.0 * real'(chain_beats) / (real'(chain_last - chain_first + 1) * core_period);
    $display("FIGURE short_chain_gbps %0.1f", gbps);
    if (gbps < 1590.0 / real'(PORTS)) begin
      fail($sformatf("port 0: %0d short packets left at %0.1f Gb/s over %0d cycles, below line rate",
                     CHAIN_PACKETS, gbps, chain_last - chain_first + 1));
    end
  endtask

  task automatic test_latency();
    int start;
    int credit_cycles;
    int worst_credit;
    int worst_stream;
    start = set_mem[2 + 2 * SET_LATENCY];
    worst_credit = 0;
    worst_stream = 0;
    // QUOTA MOVED BETWEEN VLS
    // VL 0 keeps its old credit with the peer after its quota is lowered, so its charge
    // stays at the default and the limit leaves no room to raise VL 1.
    reg_expect(credit_addr(0, 0), {1'b1, 15'd0, 4'h0, 12'(QUOTA_DEFAULT)}, 32'h8FFF_0FFF);
    reg_expect(credit_addr(0, 1), {1'b1, 15'd0, 4'h0, 12'(QUOTA_DEFAULT)}, 32'h8FFF_0FFF);
    reg_expect(32'h000C, QUOTA_LIMIT, 32'hFFF);
    reg_write(quota_addr(0, 0), QUOTA_DEFAULT - 30, 1'b0);
    reg_write(quota_addr(0, 1), QUOTA_DEFAULT + 30, 1'b1);
    reg_expect(32'h000C, QUOTA_LIMIT, 32'hFFF);
    reg_expect(quota_addr(0, 1), QUOTA_DEFAULT, 32'hFFF);
    reg_write(quota_addr(0, 0), QUOTA_DEFAULT, 1'b0);
    reg_expect(32'h000C, QUOTA_LIMIT, 32'hFFF);

    for (int p = 0; p < PORTS; p++) begin
      grant_mode[p] = GRANT_NOW;
    end
    for (int k = 0; k < DATA_VLS; k += 2) begin
      for (int p = 0; p < PORTS; p++) begin
        probe_on[p] = 1'b1;
        probe_vl[p] = (k + p) % DATA_VLS;
        probe_grant[p] = 0;
        probe_first[p] = 0;
        probe_eop[p] = 0;
        probe_done[p] = 1'b0;
        push_item(p, data_item(start + probe_vl[p]));
      end
      wait_quiet();
      for (int p = 0; p < PORTS; p++) begin
        if (!probe_done[p] || probe_eop[p] == 0) begin
          fail($sformatf("port %0d VL %0d: no credit update after the packet left", p, probe_vl[p]));
        end else begin
          credit_cycles = int'(probe_update[p] - probe_eop[p]) + READ_LEAD;
          worst_credit = credit_cycles > worst_credit ? credit_cycles : worst_credit;
          worst_stream = probe_stream[p] > worst_stream ? probe_stream[p] : worst_stream;
        end
        probe_on[p] = 1'b0;
      end
    end
    $display("FIGURE credit_cycles %0d", worst_credit);
    $display("FIGURE stream_cycles %0d", worst_stream);
    split_end_credit();
  endtask

  // A good packet on the VL with an odd number of beats, at least three, so that its last two
  // blocks are read in consecutive cycles.
  function automatic int split_packet(input int vl);
    packet_t packet;
    for (int i = 0; i < int'(set_mem[1]); i++) begin
      packet = packet_of(i);
      if (packet.vl == 4'(vl) && packet.code == 3'(CODE_GOOD) && packet.beats >= 8'd3
          && packet.beats % 2 == 1 && packet.beats <= 8'd15) begin
        return i;
      end
    end
    return -1;
  endfunction

  // A packet whose last two blocks are read in consecutive cycles, the last with one beat, on
  // every port at once and each port on a VL of its own. Each block's update must leave within
  // CREDIT_CYCLES of the decision to read its last beat.
  task automatic split_end_credit();
    int index [PORTS];
    logic [11:0] first_limit [PORTS];
    packet_t packet;
    int last_beat;
    int delay;
    split_vl = '{6, 0, 3, 5};
    for (int p = 0; p < PORTS; p++) begin
      index[p] = p == 1 ? int'(set_mem[2 + 2 * SET_SPLIT_END]) : split_packet(split_vl[p]);
      if (index[p] < 0) begin
        fail($sformatf("no good packet of three or more beats, odd, on VL %0d in the test data",
                       split_vl[p]));
        return;
      end
      first_limit[p] = seen_last[p][split_vl[p]];
      split_update[p].delete();
      split_limit[p].delete();
      split_beat[p].delete();
    end
    split_on = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      push_item(p, data_item(index[p]));
    end
    wait_quiet();
    split_on = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      packet = packet_of(index[p]);
      if (split_beat[p].size() != int'(packet.beats)) begin
        fail($sformatf("port %0d: %0d beats of the %0d-beat packet read", p, split_beat[p].size(),
                       packet.beats));
        continue;
      end
      for (int block = 1; block <= int'(packet.blocks); block++) begin
        last_beat = 2 * block - 1 < int'(packet.beats) ? 2 * block - 1 : int'(packet.beats) - 1;
        delay = -1;
        for (int i = 0; i < split_update[p].size(); i++) begin
          if (12'(split_limit[p][i] - first_limit[p]) >= 12'(block)) begin
            delay = int'(split_update[p][i] - split_beat[p][last_beat]) + READ_LEAD;
            break;
          end
        end
        if (delay < 0 || delay > CREDIT_CYCLES) begin
          fail($sformatf("port %0d VL %0d: update for block %0d of %0d sent %0d cycles after the read of its last beat was decided, expected at most %0d",
                         p, split_vl[p], block, packet.blocks, delay, CREDIT_CYCLES));
        end
      end
    end
  endtask

  task automatic test_arbitration();
    int limit;
    int first_count;
    int second_count;
    int expected_count;
    int base;
    logic [31:0] value;
    bit error;
    limit = arb_mem[0];
    first_count = arb_mem[129];
    second_count = arb_mem[130];
    expected_count = arb_mem[131];
    base = 132 + first_count + second_count + expected_count;
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < DATA_VLS; v++) begin
        if (int'(arb_mem[base + v]) < quota[p][v]) begin
          reg_write(quota_addr(p, v), arb_mem[base + v], 1'b0);
        end
      end
      for (int v = 0; v < DATA_VLS; v++) begin
        if (int'(arb_mem[base + v]) > quota[p][v]) begin
          reg_write(quota_addr(p, v), arb_mem[base + v], 1'b0);
        end
      end
      reg_write(32'h1000 * (p + 1) + 32'h240, limit, 1'b0);
      reg_expect(32'h1000 * (p + 1) + 32'h240, limit, 32'hFF);
      // A table entry is written last, so that an entry that takes every write shows in the order.
      for (int e = 0; e < 64; e++) begin
        table_now[p][e] = 0;
        table_now[p][64 + e] = e < DATA_VLS ? (64 << 8) | e : 0;
        if (arb_mem[1 + e] != table_now[p][e]) begin
          table_write(p, e, arb_mem[1 + e]);
        end
        if (arb_mem[65 + e] != table_now[p][64 + e]) begin
          table_write(p, 64 + e, arb_mem[65 + e]);
        end
      end
      set_hold(p, 1'b1);
      grant_mode[p] = GRANT_SLOW;
      link_init(p);
    end
    wait_credit_valid();
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < first_count; i++) begin
        push_item(p, data_item(arb_mem[132 + i]));
      end
    end
    wait_quiet();
    request_log_on = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < second_count; i++) begin
        push_item(p, data_item(arb_mem[132 + first_count + i]));
      end
    end
    wait_quiet();
    for (int p = 0; p < PORTS; p++) begin
      reg_read(counter_addr(p, COUNT_GOOD), value, error);
      if (value != 32'(first_count + second_count)) begin
        fail($sformatf("port %0d: %0d packets committed before the grants, expected %0d", p,
                       value, first_count + second_count));
      end
      if (request_log[p].size() != 0) begin
        fail($sformatf("port %0d: %0d requests above WALK_QUEUE before any grant", p,
                       request_log[p].size()));
      end
    end
    // The last access before the grants writes a table entry again with its own value.
    reg_write(32'h4000 + 32'h100 + 4 * ARB_LAST_ENTRY, arb_mem[65 + ARB_LAST_ENTRY], 1'b0);
    for (int p = 0; p < PORTS; p++) begin
      set_hold(p, 1'b0);
    end
    wait_quiet();
    for (int p = 0; p < PORTS; p++) begin
      if (request_log[p].size() != expected_count) begin
        fail($sformatf("port %0d: %0d requests after the grants began, expected %0d", p,
                       request_log[p].size(), expected_count));
      end
      for (int i = 0; i < expected_count && i < request_log[p].size(); i++) begin
        if (request_log[p][i] != int'(arb_mem[132 + first_count + second_count + i])) begin
          fail($sformatf("port %0d: request %0d of the arbitration sequence on VL %0d, expected VL %0d",
                         p, i, request_log[p][i], arb_mem[132 + first_count + second_count + i]));
          break;
        end
      end
    end
    high_limit_zero();
  endtask

  function automatic bit high_table(input int vl);
    return vl < 2;
  endfunction

  // Entries 0 to 63 are the high table and 64 to 127 the low one.
  task automatic table_write(input int port, input int entry, input logic [31:0] value);
    table_now[port][entry] = value;
    reg_write(32'h1000 * (port + 1) + 4 * entry, value, 1'b0);
  endtask

  // Port 0 serves VLs 0 and 1 from the high table and VLs 2 and 3 from the low one, every
  // entry at weight 255, with HIGH_LIMIT back at 0. With every VL backed up and the crossbar
  // granting a request every LIMIT_GRANT_CYCLES, the head requests must alternate between
  // one high packet and one low one.
  task automatic high_limit_zero();
    int packets [4][$];
    int start;
    logic [31:0] target;
    longint begin_cycle;
    string table_name;

    // TABLES
    reg_write(32'h1240, 0, 1'b0);
    for (int e = 0; e < 128; e++) begin
      target = 0;
      if (e == 0 || e == 1) begin
        target = (255 << 8) | e;
      end else if (e == 64 || e == 65) begin
        target = (255 << 8) | (e - 62);
      end
      if (table_now[0][e] != target) begin
        table_write(0, e, target);
      end
    end

    // EVERY VL BACKED UP
    set_hold(0, 1'b1);
    start = set_mem[2 + 2 * SET_HIGH_LIMIT];
    for (int i = 0; i < set_mem[3 + 2 * SET_HIGH_LIMIT]; i++) begin
      packets[packet_of(start + i).vl].push_back(start + i);
    end
    while (packets[0].size() + packets[1].size() + packets[2].size() + packets[3].size() > 0) begin
      for (int v = 0; v < 4; v++) begin
        if (packets[v].size() > 0) begin
          push_item(0, data_item(packets[v].pop_front()));
        end
      end
    end
    wait_quiet();

    // PACED GRANTS
    grant_mode[0] = GRANT_SLOW;
    grant_interval[0] = LIMIT_GRANT_CYCLES;
    request_log[0].delete();
    request_log_on = 1'b1;
    set_hold(0, 1'b0);
    begin_cycle = cycle;
    while (request_log[0].size() < LIMIT_REQUESTS && cycle - begin_cycle < 40 * LIMIT_GRANT_CYCLES) begin
      core_step();
    end
    request_log_on = 1'b0;
    grant_mode[0] = GRANT_NOW;
    if (request_log[0].size() < LIMIT_REQUESTS) begin
      fail($sformatf("port 0: %0d head requests at HIGH_LIMIT 0, expected %0d", request_log[0].size(),
                     LIMIT_REQUESTS));
    end
    for (int i = 1; i < request_log[0].size(); i++) begin
      if (high_table(request_log[0][i]) == high_table(request_log[0][i - 1])) begin
        table_name = high_table(request_log[0][i]) ? "high" : "low";
        fail($sformatf("port 0: head requests %0d and %0d at HIGH_LIMIT 0 both from the %s table (VLs %0d and %0d)",
                       i - 1, i, table_name, request_log[0][i - 1], request_log[0][i]));
        break;
      end
    end
    request_log[0].delete();
  endtask

  // Runs a script of the model: accesses, packets and checks at quiet points.
  task automatic run_script(input string file);
    logic [127:0] op;
    int code;
    int port;
    int vl;
    int flags;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] rdata;
    bit error;
    bit aborted;
    item_t item;
    for (int i = 0; i < MAX_OPS; i++) begin
      op_mem[i] = '0;
    end
    $readmemh(file, op_mem);
    for (int i = 0; i < MAX_OPS; i++) begin
      op = op_mem[i];
      code = op[127:120];
      port = op[113:112];
      vl = op[107:104];
      flags = op[103:96];
      a = op[95:64];
      b = op[63:32];
      c = op[31:0];
      case (code)
        8'h00: break;
        8'h01: begin
          if (vl == 2 && a[1:0] == 2'b00) begin
            if (flags[1]) begin
              ahb_access(1'b1, a, b, vl, 1'b0, rdata, error, aborted);
            end else begin
              reg_write(a, b, flags[0]);
            end
          end else begin
            ahb_access(1'b1, a, b, vl, 1'b0, rdata, error, aborted);
            if (!flags[1] && error != flags[0]) begin
              fail($sformatf("op %0d: write %04h size %0d: response %0d, expected %0d", i, a, vl,
                             error, flags[0]));
            end
          end
        end
        8'h02: begin
          ahb_access(1'b0, a, 32'h0, vl, 1'b0, rdata, error, aborted);
          if (!flags[1] && error != flags[0]) begin
            fail($sformatf("op %0d: read %04h size %0d: response %0d, expected %0d", i, a, vl,
                           error, flags[0]));
          end else if (!error && (rdata & c) !== (b & c)) begin
            fail($sformatf("op %0d: read %04h = %08h, the model has %08h (mask %08h)", i, a,
                           rdata, b, c));
          end
        end
        8'h03: begin
          push_item(port, data_item(a));
        end
        8'h04: begin
          push_item(port, fc_item(vl, 1'b1, a, b, flags[0]));
        end
        8'h05: begin
          item = '0;
          item.kind = ITEM_STRAY;
          item.packet = a;
          push_item(port, item);
        end
        8'h06: begin
          item = data_item(a);
          item.kind = ITEM_CUT;
          item.beats = b;
          push_item(port, item);
        end
        8'h07: begin
          item = '0;
          item.kind = ITEM_SKIP;
          item.vl = vl;
          item.fctbs = a;
          push_item(port, item);
        end
        8'h08: begin
          set_hold(port, flags[0]);
        end
        8'h09: begin
          wait_quiet();
        end
        8'h0A: begin
          wait_cycles(a);
        end
        8'h0B: begin
          if (b[0] != tx_limit_valid[port][vl] || (b[0] && seen_last[port][vl] != a[11:0])) begin
            fail($sformatf("op %0d: port %0d VL %0d last FCCL %0d (valid %0b), the model has %0d (valid %0b)",
                           i, port, vl, seen_last[port][vl], tx_limit_valid[port][vl], a, b[0]));
          end
        end
        8'h0C: begin
          link_restart(port);
        end
        8'h0D: begin
          if (flags[1:0] == 2'b11) begin
            transfer_kind = 2'b11;
            ahb_access(1'b0, a, 32'h0, 2, 1'b0, rdata, error, aborted);
            transfer_kind = 2'b10;
            if (error != flags[3]) begin
              fail($sformatf("op %0d: SEQ read %04h: response %0d, expected %0d", i, a, error, flags[3]));
            end else if (!error && (rdata & c) !== (b & c)) begin
              fail($sformatf("op %0d: SEQ read %04h = %08h, the model has %08h", i, a, rdata, b));
            end
          end else begin
            ahb_idle(flags[1:0], flags[2], a, b);
          end
        end
        default: begin
          fail($sformatf("op %0d: unknown code %0h", i, code));
        end
      endcase
    end
  endtask

  // QUOTA_CHARGE is read back to back from a few beats before the end beat of a 66-block
  // packet on VL 6 of port 0 until well after it, with port 0's grants held. A commit moves
  // blocks from credit to in use, so every read must give the sum of the quotas. A read
  // samples the charge in one cycle, so ports 1 to 3 send one-block packets meanwhile, and
  // some port commits a packet in most cycles.
  task automatic charge_at_commit();
    int index;
    int total;
    int beats;
    longint stop;
    logic [31:0] value;
    bit error;
    index = set_mem[2 + 2 * SET_LARGEST_VL6];
    beats = packet_of(index).beats;
    total = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < DATA_VLS; v++) begin
        total += quota[p][v];
      end
    end
    set_hold(0, 1'b1);
    push_item(0, data_item(index));
    while (!tx_busy[0] || tx_beat[0] < beats - 40) begin
      core_step();
    end
    for (int p = 1; p < PORTS; p++) begin
      push_set(p, SET_FLOOD_GOOD);
    end
    while (tx_busy[0] && tx_beat[0] < beats - 8) begin
      core_step();
    end
    stop = cycle + 90;
    while (cycle < stop) begin
      reg_read(32'h000C, value, error);
      if (error || int'(value[11:0]) != total) begin
        fail($sformatf("QUOTA_CHARGE read %0d while packets commit, expected %0d",
                       value, total));
      end
    end
    set_hold(0, 1'b0);
  endtask

  // An empty VL whose ABR stands at HIGH_FCTBS goes through a receive reset alone. No update
  // may leave before the first flow-control packet, and that packet must start the VL again
  // from zero.
  task automatic restart_from_high_count(input int port, input int vl);
    int limit;
    longint start;
    wait_quiet();
    push_item(port, fc_item(vl, 1'b1, HIGH_FCTBS, 0, 1'b0));
    wait_quiet();
    limit = HIGH_FCTBS + quota[port][vl];
    if (!tx_limit_valid[port][vl] || seen_last[port][vl] != 12'(limit)) begin
      fail($sformatf("port %0d VL %0d: last FCCL %0d before the restart, expected %0d", port, vl,
                     seen_last[port][vl], limit));
    end
    reg_expect(credit_addr(port, vl), {1'b1, 3'b000, 12'(HIGH_FCTBS), 4'h0, 12'(limit)},
               32'h8FFF_0FFF);

    rx_step(port);
    link_down(port);
    restart_watch[port] = 1'b1;
    wait_cycles(16);
    rx_step(port);
    link_release(port);
    wait_cycles(200);
    push_item(port, fc_item(vl, 1'b1, 0, 1, 1'b0));
    start = cycle;
    while (!seen_valid[port][vl] && cycle - start < 200) begin
      core_step();
    end
    if (!seen_valid[port][vl]) begin
      fail($sformatf("port %0d VL %0d: no credit update after the first flow-control packet",
                     port, vl));
    end else if (seen_last[port][vl] != 12'(quota[port][vl])) begin
      fail($sformatf("port %0d VL %0d: first FCCL %0d after the restart, expected quota %0d", port,
                     vl, seen_last[port][vl], quota[port][vl]));
    end
    reg_expect(credit_addr(port, vl), {1'b1, 3'b000, 12'd0, 4'h0, 12'(quota[port][vl])},
               32'h8FFF_0FFF);
    link_init(port);
  endtask

  // One reset of port `port`'s receive side, asserted `offset` rx cycles into a packet.
  task automatic rx_reset_in_packet(input int port, input int offset);
    int started;
    started = packets_started[port];
    while (packets_started[port] == started) begin
      rx_step(port);
    end
    repeat (offset) rx_step(port);
    set_hold(port, 1'b1);
    link_down(port);
    wait_cycles(16);
    rx_step(port);
    first_cycle_fc(port);
    link_release(port);
    core_step();
    set_hold(port, 1'b0);
    grant_now[port] = 1'b1;
    wait_cycles(60);
    link_init(port);
  endtask

  // Every reset is applied at its minimum length. The receive and core resets fall in
  // each cycle of a start beat's crossing into the core, and hresetn in each hclk cycle
  // of a transfer. The run is listed with a random start state.
  task automatic test_resets();
    logic [31:0] value;
    bit error;
    bit aborted;
    int port;
    int started;
    load_streams(SET_WORKLOAD, 2, -1);
    for (int p = 0; p < PORTS; p++) begin
      fc_period[p] = 300;
      stream_on[p] = 1'b1;
    end
    wait_cycles(300 + 40 * (seed % 8));

    // RECEIVE RESETS
    for (int offset = 0; offset < 6; offset++) begin
      rx_reset_in_packet((offset + seed) % PORTS, offset);
      wait_cycles(100 + 13 * (seed % 5));
    end

    // HRESETN
    // A read is abandoned by hresetn in each of its first hclk cycles, and a read in the
    // first cycle after the reset must complete.
    for (int offset = 0; offset < 4; offset++) begin
      fork
        begin
          ahb_access(1'b0, counter_addr(offset % PORTS, COUNT_GOOD), 32'h0, 2, 1'b0, forked_value,
                     forked_error, forked_aborted);
        end
      join_none
      repeat (offset + 1) hclk_step();
      hresetn = 1'b0;
      hclk_step();
      hclk_step();
      hresetn = 1'b1;
      ahb_access(1'b0, 32'h0000, 32'h0, 2, 1'b1, value, error, aborted);
      if (error || value != ID_VALUE) begin
        fail($sformatf("read of ID in the first cycle after hresetn: %08h, response %0d", value, error));
      end
      wait_cycles(20);
    end
    reg_write(32'h2240, 32'h0000_0007, 1'b0);
    reg_expect(32'h2240, 32'h7, 32'hFF);
    reg_write(32'h2240, 32'h0, 1'b0);

    // CORE RESETS
    // A read of ID starts a few hclk cycles ahead of each core reset, so that the reset
    // meets it in each state of the slave. It may end OKAY only with the right value.
    for (int offset = 0; offset < 5; offset++) begin
      port = (offset + seed) % PORTS;
      started = packets_started[port];
      while (packets_started[port] == started) begin
        rx_step(port);
      end
      repeat (offset) rx_step(port);
      if (offset < 4) begin
        fork
          begin
            ahb_access(1'b0, 32'h0000, 32'h0, 2, 1'b0, forked_value, forked_error, forked_aborted);
          end
        join_none
        repeat (offset) hclk_step();
        assert_core_reset(16, -1);
      end else begin
        // the read is taken while the reset is still crossing to hclk
        fork
          assert_core_reset(16, -1);
        join_none
        wait_cycles(4);
        ahb_access(1'b0, 32'h0000, 32'h0, 2, 1'b0, forked_value, forked_error, forked_aborted);
        wait_cycles(12);
      end
      while (ahb_busy) begin
        core_step();
      end
      if (!forked_error && forked_value != ID_VALUE) begin
        fail($sformatf("read of ID across a core reset: %08h with an OKAY response", forked_value));
      end
      wait_cycles(PORT_READY_CYCLES + 2 * READY_EDGES);
    end

    // CORE RESET MEETING A PORT READ
    // With the links quiet, VLARB_LOW entry 8 of port 1 is written and read back, and
    // core_rst_n falls in a later cycle of each read, over the cycles around the port's
    // answer. The read may end with ERROR, or OKAY with the entry's own value.
    for (int p = 0; p < PORTS; p++) begin
      stream_on[p] = 1'b0;
    end
    while (!tx_idle()) begin
      core_step();
    end
    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset += 2) begin
      wait_registers_ready();
      reg_write(ENTRY_ADDR, ENTRY_VALUE, 1'b0);
      fork
        begin
          ahb_access(1'b0, ENTRY_ADDR, 32'h0, 2, 1'b0, forked_value, forked_error, forked_aborted);
        end
      join_none
      while (!ahb_sel) begin
        core_step();
      end
      repeat (offset) core_step();
      assert_core_reset(18, -1);
      while (ahb_busy) begin
        core_step();
      end
      if (!forked_error && forked_value != ENTRY_VALUE) begin
        fail($sformatf("read of %04h across a core reset %0d cycles into it: %08h with an OKAY response",
                       ENTRY_ADDR, offset, forked_value));
      end
    end
    wait_cycles(PORT_READY_CYCLES + 2 * READY_EDGES);

    // CORE RESET ALONE AT FULL CREDIT
    // Every transmitter holds its whole quota on every VL. Twelve rx edges after core_rst_n
    // rises, each port sends a 50-block packet on VL 0 and then a short packet on each of VLs
    // 1 to 6, within that credit. These may be dropped but never counted as overflow. After a
    // flow-control round the same packets follow, and every one must be delivered.
    for (int p = 0; p < PORTS; p++) begin
      fc_round_now(p);
    end
    wait_quiet();
    assert_core_reset(16, -1);
    repeat (12) rx_step(0);
    for (int p = 0; p < PORTS; p++) begin
      push_set(p, SET_RESET_ALONE);
    end
    while (!tx_idle() || $realtime < ready_time[0] + (READY_EDGES + 1) * rx_period) begin
      core_step();
    end
    for (int p = 0; p < PORTS; p++) begin
      fc_round_now(p);
      push_set(p, SET_RESET_ALONE);
    end
    wait_quiet();
    for (int p = 0; p < PORTS; p++) begin
      reg_read(counter_addr(p, COUNT_OVERFLOW), value, error);
      if (error || int'(value) > count_max[p][COUNT_OVERFLOW]) begin
        fail($sformatf("port %0d: %0d packets counted as overflow after a core reset alone, expected %0d",
                       p, value, count_max[p][COUNT_OVERFLOW]));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      stream_on[p] = 1'b1;
    end

    // LONGER CORE RESET
    // An access inside it, and a beat in its first cycle.
    port = seed % PORTS;
    stream_on[port] = 1'b0;
    while (tx_busy[port] || tx_ctrl[port].size() > 0) begin
      core_step();
    end
    fork
      assert_core_reset(80, port);
    join_none
    wait_cycles(30);
    ahb_access(1'b0, 32'h0000, 32'h0, 2, 1'b0, value, error, aborted);
    if (!error) begin
      fail("register read during core_rst_n completed without ERROR");
    end
    while (!core_rst_n) begin
      hclk_step();
    end
    ahb_access(1'b0, 32'h0000, 32'h0, 2, 1'b1, value, error, aborted);
    if (!error && value != ID_VALUE) begin
      fail($sformatf("read of ID in the first cycle after core_rst_n: %08h", value));
    end
    wait_cycles(60);
    stream_on[port] = 1'b1;
    wait_cycles(PORT_READY_CYCLES + 2 * READY_EDGES);
    reg_expect(32'h0000, ID_VALUE, 32'hFFFF_FFFF);

    // ALL TOGETHER, THEN A LINK RESTART ON EVERY PORT
    for (int p = 0; p < PORTS; p++) begin
      rx_step(p);
      link_down(p);
    end
    core_step();
    fork
      assert_core_reset(16, -1);
    join_none
    hclk_step();
    hresetn = 1'b0;
    wait_cycles(17);
    hclk_step();
    hresetn = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      rx_step(p);
      first_cycle_fc(p);
      link_release(p);
    end

    // The links send flow control soon after the release. That round reaches the ports while
    // they are still in reset and is dropped, so no update may leave until the next round,
    // sent once the ports take beats. The packets queue behind that round, because a packet
    // waiting for credit holds back every item behind it in the transmitter.
    wait_cycles(12);
    for (int p = 0; p < PORTS; p++) begin
      link_init(p);
    end
    while ($realtime < ready_time[0] + (READY_EDGES + 1) * rx_period) begin
      core_step();
    end
    for (int p = 0; p < PORTS; p++) begin
      link_init(p);
      push_set(p, SET_BRING_UP);
    end
    wait_cycles(400);

    // DRAIN
    // Every VL is resynchronized before the final checks.
    for (int p = 0; p < PORTS; p++) begin
      stream_on[p] = 1'b0;
      fc_period[p] = 0;
    end
    wait_quiet();
    for (int p = 0; p < PORTS; p++) begin
      fc_round_now(p);
    end
  endtask

  // Every port first sends its whole credit with its grants held, so that every VL links
  // packets and ports write and read banks of other regions. Then port 0 takes the quota
  // of VLs 6 and 7 of the other ports and, with its grants held, stores more blocks than
  // its region holds, while the other ports run short packets with some CRC errors, and
  // ports 2 and 3 in turn get no read-link credit back for a while, so that their walker
  // queues fill and discards meet grants there.
  task automatic test_collision();
    bit short_fill;
    int fill;
    int start;
    int count;
    packet_t packet;
    short_fill = $test$plusargs("short_fill");

    // LINKED PACKETS ON EVERY VL
    // With the grants held every port sends its whole credit in one-block packets, more
    // on each VL than its descriptor FIFO and the walker queue hold, so the rest are
    // linked, and more of one column parity than its region holds. Port 1 starts first,
    // so that it spills into region 2 before port 2 fills it, and later prefetches
    // descriptors from there. The other ports then restart their links, which frees the
    // charge of the credit that VLs 6 and 7 gave out. The short fill goes without this
    // phase, as when its packet loss was found.
    if (!short_fill) begin
      for (int p = 0; p < PORTS; p++) begin
        link_init(p);
      end
      wait_credit_valid();
      start = set_mem[2 + 2 * SET_CHAIN];
      count = set_mem[3 + 2 * SET_CHAIN];
      for (int p = 0; p < PORTS; p++) begin
        set_hold(p, 1'b1);
        for (int i = 0; i < count; i++) begin
          tx_stream[p][packet_of(start + i).vl].push_back(start + i);
        end
      end
      stream_on[1] = 1'b1;
      wait_cycles(PORT1_LEAD);
      for (int p = 0; p < PORTS; p++) begin
        stream_on[p] = 1'b1;
      end
      while (!tx_idle()) begin
        core_step();
      end
      wait_cycles(QUIET_CYCLES);
      for (int p = 0; p < PORTS; p++) begin
        set_hold(p, 1'b0);
      end
      wait_quiet();
      for (int p = 1; p < PORTS; p++) begin
        link_restart(p);
      end
    end

    // QUOTA OF VLS 6 AND 7 OF PORTS 1 TO 3 TO VL 0 OF PORT 0
    for (int p = 1; p < PORTS; p++) begin
      reg_write(quota_addr(p, 6), 0, 1'b0);
      reg_write(quota_addr(p, 7), 0, 1'b0);
    end
    reg_write(quota_addr(0, 0), COLLISION_QUOTA, 1'b0);
    reg_write(quota_addr(0, 1), QUOTA_DEFAULT + 1, 1'b1);
    for (int p = 0; p < PORTS; p++) begin
      if (short_fill || p > 0) begin
        link_init(p);
      end
    end
    wait_credit_valid();

    // FILL AND MIXED TRAFFIC
    fill = short_fill ? SET_FILL_SHORT : SET_FILL;
    start = set_mem[2 + 2 * fill];
    count = set_mem[3 + 2 * fill];
    for (int i = 0; i < count; i++) begin
      packet = packet_of(start + i);
      tx_stream[0][packet.vl].push_back(start + i);
    end
    start = set_mem[2 + 2 * SET_MIXED];
    count = set_mem[3 + 2 * SET_MIXED];
    for (int r = 0; r < 6; r++) begin
      for (int i = 0; i < count; i++) begin
        packet = packet_of(start + i);
        tx_stream[1 + i % 3][packet.vl].push_back(start + i);
      end
    end
    set_hold(0, 1'b1);
    for (int p = 0; p < PORTS; p++) begin
      idle_gap[p] = 0;
      stream_on[p] = 1'b1;
    end

    // CREDIT HELD ON PORTS 2 AND 3 IN TURN
    for (int round = 0; round < 10; round++) begin
      credit_hold[2 + round % 2] = 1'b1;
      wait_cycles(200);
      credit_hold[2 + round % 2] = 1'b0;
      wait_cycles(40);
      if (round == 5) begin
        set_hold(0, 1'b0);
      end
    end
  endtask

  // Only VLs 0 and 1 get quota, and the links come up with every grant held.
  task automatic set_quotas(input int fill_quota [PORTS], input int burst_quota);
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 2; v < DATA_VLS; v++) begin
        reg_write(quota_addr(p, v), 0, 1'b0);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      reg_write(quota_addr(p, 1), burst_quota, 1'b0);
      reg_write(quota_addr(p, 0), fill_quota[p], 1'b0);
    end
    for (int p = 0; p < PORTS; p++) begin
      link_init(p);
      set_hold(p, 1'b1);
    end
    wait_credit_valid();
  endtask

  // The same from any quotas, every lowering written ahead of every raise, and no write where a
  // quota already has its value.
  task automatic move_quotas(input int fill_quota [PORTS], input int burst_quota);
    int target;
    for (int pass = 0; pass < 2; pass++) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int v = 0; v < DATA_VLS; v++) begin
          target = v == 0 ? fill_quota[p] : (v == 1 ? burst_quota : 0);
          if (target != quota[p][v] && (target < quota[p][v]) == (pass == 0)) begin
            reg_write(quota_addr(p, v), target, 1'b0);
          end
        end
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      link_init(p);
      set_hold(p, 1'b1);
    end
    wait_credit_valid();
  endtask

  // VL 0 of each port stores its quota in 64-block packets with the grants held. VL 0 then
  // stays held, and the other VLs are granted again.
  task automatic fill_banks(input int fill_quota [PORTS]);
    int start;
    int filled;

    // Ports 2 and 3 start a cycle after ports 0 and 1. At the phases of the receive clocks
    // in this cycle that gives all four the same column parity in the cycles they are granted.
    start = set_mem[2 + 2 * SET_BANK_FILL];
    filled = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < fill_quota[p] / int'(packet_of(start).blocks); i++) begin
        push_item(p, data_item(start + 2 * i + p % 2));
        filled += int'(packet_of(start).blocks);
      end
      idle_gap[p] = 0;
      if (p == 1) begin
        core_step();
      end
    end
    wait_quiet();
    reg_expect(32'h0008, BLOCKS - filled, 32'hFFF);
    for (int p = 0; p < PORTS; p++) begin
      hold_vl[p][0] = 1'b1;
      set_hold(p, 1'b0);
    end
  endtask

  function automatic void release_vl0();
    for (int p = 0; p < PORTS; p++) begin
      hold_vl[p][0] = 1'b0;
    end
    last_activity = cycle;
  endfunction

  // Three placements of the free blocks in four banks, each followed by bursts from every
  // port on VL 1 from the same cycle. VL 0 of every port holds its quota in 64-block
  // packets with the grants held:
  //   256, 512, 512, 256   ports 1 and 2 fill their regions and ports 0 and 3 the even
  //                        banks of theirs, so that banks 1, 3, 13 and 15 stay free.
  //                        32 one-beat packets follow
  //   512, 512, 256, 256   port 2 frees its first four packets and port 0 fills banks 1
  //                        and 3. 32 one-beat and ten three-block packets follow
  //   512, 512, 0, 512     every port refills. 32 two-beat and 32 one-beat packets follow
  // The first fill starts in the same cycle as in few_banks, which gives its placement.
  task automatic test_odd_banks();
    int start;
    int blocks;
    start = set_mem[2 + 2 * SET_BANK_FILL];
    blocks = packet_of(start).blocks;
    set_quotas(EDGE_FILL_QUOTA, BURST_QUOTA);
    fill_banks(EDGE_FILL_QUOTA);
    burst_all(SET_SINGLE_BURST);

    // SECOND PLACEMENT
    // Port 2 lowers its quota while its packets hold every block of it, so that no credit
    // is outstanding when four of them are freed and port 0 can take their blocks.
    reg_write(quota_addr(2, 0), ODD_FILL_QUOTA[2], 1'b0);
    release_count[2] = (EDGE_FILL_QUOTA[2] - ODD_FILL_QUOTA[2]) / blocks;
    last_activity = cycle;
    wait_quiet();
    reg_write(quota_addr(0, 0), ODD_FILL_QUOTA[0], 1'b0);
    for (int i = EDGE_FILL_QUOTA[0] / blocks; i < ODD_FILL_QUOTA[0] / blocks; i++) begin
      push_item(0, data_item(start + 2 * i));
    end
    wait_quiet();
    reg_expect(32'h0008, BLOCKS - QUOTA_LIMIT + PORTS * BURST_QUOTA, 32'hFFF);
    burst_all(SET_SINGLE_BURST);
    burst_all(SET_TRIPLE_BURST);

    // THIRD PLACEMENT
    // Port 2 gives up its VL 0 quota in the same way before every VL 0 packet is freed.
    reg_write(quota_addr(2, 0), 0, 1'b0);
    release_vl0();
    wait_quiet();
    reg_write(quota_addr(3, 0), REGION_FILL_QUOTA[3], 1'b0);
    for (int p = 0; p < PORTS; p++) begin
      set_hold(p, 1'b1);
    end
    fill_banks(REGION_FILL_QUOTA);
    burst_all(SET_PAIR_BURST);
    burst_all(SET_SINGLE_BURST);
    release_vl0();
    if ($test$plusargs("discard_flood")) begin
      restart_links();
      move_quotas(FLOOD_FILL_QUOTA, FLOOD_QUOTA);
      fill_banks(FLOOD_FILL_QUOTA);
      discards_behind_slow_grants();
      release_vl0();
    end
  endtask

  // At the default quotas every port sends 30 one-block packets on VLs 0 to 3, of which 24
  // are requested, and then 40 one-beat packets with a bad VCRC on VLs 4 to 7. The grants
  // are held for FLOOD_HOLD_CYCLES and then given at once. At rest every VL must have its
  // whole quota of credit back.
  task automatic discards_behind_held_grants();
    wait_credit_valid();
    for (int p = 0; p < PORTS; p++) begin
      set_hold(p, 1'b1);
      grant_mode[p] = GRANT_NOW;
      push_set(p, SET_FLOOD_GOOD);
      push_set(p, SET_FLOOD_BAD);
    end
    wait_cycles(FLOOD_HOLD_CYCLES);
    for (int p = 0; p < PORTS; p++) begin
      set_hold(p, 1'b0);
    end
    wait_quiet();
    for (int p = 0; p < PORTS; p++) begin
      grant_mode[p] = GRANT_RANDOM;
      for (int v = 0; v < DATA_VLS; v++) begin
        if (tx_limit_valid[p][v] && tx_limit[p][v] != 12'(tx_count[p][v] + quota[p][v])) begin
          fail($sformatf("port %0d VL %0d: FCCL %0d at rest after the discards, expected blocks sent %0d + quota %0d",
                         p, v, tx_limit[p][v], tx_count[p][v], quota[p][v]));
        end
      end
    end
  endtask

  // The 64-block packets of VL 0 that fill_banks stored are requested with their grants
  // held. The crossbar then grants one request every eight cycles, oldest first, so that the
  // walker spends 128 cycles on each of these packets while every port sends 64 one-block
  // packets on VL 1, every second one with a bad VCRC. The discards wait for walker queue
  // places.
  task automatic discards_behind_slow_grants();
    for (int p = 0; p < PORTS; p++) begin
      hold_vl[p][0] = 1'b0;
      grant_mode[p] = GRANT_SLOW;
    end
    burst_all(SET_DISCARD_BURST);
    for (int p = 0; p < PORTS; p++) begin
      grant_mode[p] = GRANT_RANDOM;
    end
  endtask

  task automatic test_discard_flood();
    for (int p = 0; p < PORTS; p++) begin
      link_init(p);
    end
    discards_behind_held_grants();
    restart_links();
    move_quotas(FLOOD_FILL_QUOTA, FLOOD_QUOTA);
    fill_banks(FLOOD_FILL_QUOTA);
    discards_behind_slow_grants();
    release_vl0();
  endtask

  // The buffer is filled to QUOTA_LIMIT with the grants held, by VL 0 of every port in
  // 64-block packets sent back to back, so that every port is granted every second cycle.
  // All four ports are granted in cycles that give them primary columns of one parity, and
  // they fill both banks of that parity in their own regions together before they fill the
  // other two. Port 0 fills all of region 0, and the free blocks are left in the banks of
  // the other parity in regions 1 to 3. Every port then sends its VL 1 quota at full rate,
  // in one-beat and then in three-block packets, none of which may be lost. Port 0 has to
  // take its blocks in the regions of the other ports through its third column, and its
  // walker follows and frees them next to theirs.
  task automatic test_few_banks();
    int start;

    // LONG BURSTS
    // Ports 2 and 3 fill only the even banks of their regions, so that VL 1 can take 64
    // blocks a port, and every port sends each burst twice. The fill starts in the same cycle
    // as below, so the free blocks again lie in the odd banks of regions 1 to 3 alone.
    if ($test$plusargs("long_bursts")) begin
      set_quotas(LONG_FILL_QUOTA, 2 * BURST_QUOTA);
      fill_banks(LONG_FILL_QUOTA);
      burst_all(SET_SINGLE_BURST, 2);
      burst_all(SET_TRIPLE_BURST, 2);
      for (int p = 0; p < PORTS; p++) begin
        reg_write(quota_addr(p, 0), 0, 1'b0);
      end
      release_vl0();
      return;
    end

    set_quotas(FILL_QUOTA, BURST_QUOTA);
    fill_banks(FILL_QUOTA);

    // BURSTS
    burst_all(SET_SINGLE_BURST);
    burst_all(SET_TRIPLE_BURST);

    // PORT 3 IN REGION 2
    // Port 3 takes the quota of VL 0 of every port and stores it with its grants held, after
    // ports 0, 1 and 3 have stored their VL 1 quota. Regions 3, 0 and 1 hold 1,536 blocks,
    // so port 3 also writes and then reads the banks of region 2, the last region that it
    // searches. Every packet has one beat, so that every column fills at the same rate and
    // the blocks left over spread over all four banks.
    for (int p = 0; p < PORTS; p++) begin
      reg_write(quota_addr(p, 0), 0, 1'b0);
      hold_vl[p][0] = 1'b0;
    end
    wait_quiet();
    reg_write(quota_addr(3, 0), QUOTA_LIMIT - PORTS * BURST_QUOTA, 1'b0);
    for (int p = 0; p < PORTS; p++) begin
      set_hold(p, 1'b1);
    end
    start = set_mem[2 + 2 * SET_SINGLE_BURST];
    for (int p = 0; p < PORTS; p++) begin
      if (p == 2) begin
        continue;
      end
      for (int i = 0; i < BURST_QUOTA; i++) begin
        push_item(p, data_item(start + i));
      end
    end
    wait_quiet();
    start = set_mem[2 + 2 * SET_ONE_BEAT];
    for (int i = 0; i < QUOTA_LIMIT - PORTS * BURST_QUOTA; i++) begin
      push_item(3, data_item(start + i % set_mem[3 + 2 * SET_ONE_BEAT]));
    end
    wait_quiet();
    reg_expect(32'h0008, BLOCKS - QUOTA_LIMIT + BURST_QUOTA, 32'hFFF);
    for (int p = 0; p < PORTS; p++) begin
      set_hold(p, 1'b0);
    end
    last_activity = cycle;
  endtask

  // Ports 0 and 1 fill the odd banks of their own regions with VL 0, so that both take blocks
  // of the odd columns in region 2. Port 2 first stores four one-beat packets with its grants
  // held, and one of them takes the head of bank 9's list, block 0. Ports 0 and 1 then store
  // PAIR_PACKETS one-beat packets each in bank 9 and are granted together, so that their
  // walkers push two blocks of that bank in one cycle. Last, port 2 stores its other packets,
  // which take the newest blocks of bank 9 again, and is granted. A block pushed twice or
  // pushed in place of another would be handed out while port 2 still holds it.
  task automatic paired_frees();
    int start;

    // QUOTAS
    for (int p = 0; p < 2; p++) begin
      for (int v = DATA_VLS - PAIR_LOWERED; v < DATA_VLS; v++) begin
        reg_write(quota_addr(p, v), 0, 1'b0);
      end
      reg_write(quota_addr(p, 0), PAIR_FILL_QUOTA, 1'b0);
    end
    for (int p = 0; p < PORTS; p++) begin
      link_init(p);
      set_hold(p, 1'b1);
    end
    wait_credit_valid();

    // ODD BANKS OF REGIONS 0 AND 1
    // Port 0 starts one cycle after the link start and port 1 one cycle after port 0. At the
    // phases of the receive clocks in these cycles both are granted in the odd columns.
    start = set_mem[2 + 2 * SET_BANK_FILL];
    for (int p = 0; p < 2; p++) begin
      core_step();
      for (int i = 0; i < PAIR_FILL_QUOTA / int'(packet_of(start).blocks); i++) begin
        push_item(p, data_item(start + 2 * i + p % 2));
      end
      idle_gap[p] = 0;
    end
    wait_quiet();
    reg_expect(32'h0008, BLOCKS - 2 * PAIR_FILL_QUOTA, 32'hFFF);
    hold_vl[0][0] = 1'b1;
    hold_vl[1][0] = 1'b1;

    // HEAD OF BANK 9 HELD BY PORT 2
    start = set_mem[2 + 2 * SET_SINGLE_BURST];
    for (int i = 0; i < PORTS; i++) begin
      push_item(2, data_item(start + i));
    end
    wait_cycles(100);

    // PORTS 0 AND 1 IN BANK 9, FREED TOGETHER
    for (int i = 0; i < PAIR_PACKETS; i++) begin
      push_item(0, data_item(start + i));
    end
    wait_cycles(PAIR_LEAD);
    for (int i = 0; i < PAIR_PACKETS; i++) begin
      push_item(1, data_item(start + i));
    end
    while (!tx_idle()) begin
      core_step();
    end
    wait_cycles(QUIET_CYCLES);
    set_hold(0, 1'b0);
    set_hold(1, 1'b0);
    wait_quiet();

    // PORT 2 BACK IN BANK 9
    for (int i = PORTS; i < BURST_QUOTA; i++) begin
      push_item(2, data_item(start + i));
    end
    while (!tx_idle()) begin
      core_step();
    end
    wait_cycles(QUIET_CYCLES);
    set_hold(2, 1'b0);
    set_hold(3, 1'b0);
    wait_quiet();
    release_vl0();

    // DEFAULT QUOTAS AGAIN
    // VL 0 still holds its credit with the peer, so the other VLs get their quota back only
    // after a link restart.
    for (int p = 0; p < 2; p++) begin
      reg_write(quota_addr(p, 0), QUOTA_DEFAULT, 1'b0);
    end
    restart_links();
    for (int p = 0; p < 2; p++) begin
      for (int v = DATA_VLS - PAIR_LOWERED; v < DATA_VLS; v++) begin
        reg_write(quota_addr(p, v), QUOTA_DEFAULT, 1'b0);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      link_init(p);
    end
    wait_credit_valid();
  endtask

  // Every port sends the same packets on VL 1 from the same core cycle on.
  task automatic burst_all(input int set, input int repeats = 1);
    int start;
    start = set_mem[2 + 2 * set];
    core_step();
    for (int p = 0; p < PORTS; p++) begin
      for (int r = 0; r < repeats; r++) begin
        for (int i = 0; i < set_mem[3 + 2 * set]; i++) begin
          push_item(p, data_item(start + i));
        end
      end
    end
    wait_quiet();
  endtask

  // MAIN

  initial begin : main
    real period_ns;
    initialise();
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_period = period_ns;
      rx_period = period_ns * 639.93 / 640.0;
      hclk_period = period_ns * 5.0;
      scan_period = period_ns * 15.625;
    end
    if ($value$plusargs("rx_period_ns=%f", period_ns)) begin
      rx_period = period_ns;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    // The design's assertions wait for the resets, since a run may start from random state.
    $assertoff;
    trace = $test$plusargs("trace");
    void'($value$plusargs("max_errors=%d", max_errors));
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    load_data();
    fork
      begin
        #(core_period * 60000.0);
        fail("watchdog: the run did not finish in 60000 core cycles");
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    power_on(test_name == "resets" ? 16 : 20);
    $asserton;
    if (test_name != "one_vl" && test_name != "latency" && test_name != "arbitration"
        && test_name != "errors" && test_name != "fc_resync" && test_name != "quota"
        && test_name != "collision" && test_name != "few_banks" && test_name != "odd_banks"
        && test_name != "discard_flood") begin
      for (int p = 0; p < PORTS; p++) begin
        link_init(p);
      end
      wait_credit_valid();
    end
    script_checked = test_name == "errors" || test_name == "quota" || test_name == "fc_resync";
    case (test_name)
      "workload": test_workload();
      "latency": begin
        paired_frees();
        test_latency();
        if ($test$plusargs("one_vl")) begin
          restart_links();
          test_one_vl();
        end
      end
      "one_vl": test_one_vl();
      "arbitration": test_arbitration();
      "errors": run_script("tests/cases/errors.hex");
      "fc_resync": begin
        run_script("tests/cases/fc_resync.hex");
        restart_from_high_count(0, 3);
        discards_behind_held_grants();
      end
      "quota": begin
        run_script("tests/cases/quota.hex");
        charge_at_commit();
      end
      "collision": test_collision();
      "few_banks": test_few_banks();
      "odd_banks": test_odd_banks();
      "discard_flood": test_discard_flood();
      "resets": test_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet();
    check_final();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
