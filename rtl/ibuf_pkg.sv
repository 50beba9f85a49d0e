// Sizes, timing constants and link-entry layout shared by both levels.
package ibuf_pkg;

  // SIZING
  localparam int DATA_VLS = 8;            // data VLs per port, 2 to 8
  localparam int VL_W = 3;                // internal VL index width
  localparam int PORTS = 4;
  localparam int BANKS = 16;
  localparam int REGIONS = 4;             // four banks above each partition
  localparam int BLOCKS = 2048;
  localparam int BLK_W = 11;              // {bank[3:0], index[6:0]}
  localparam int IDX_W = 7;
  localparam int DATA_W = 256;
  localparam int CHECK_W = 32;
  localparam int BYTES_W = 13;
  localparam int OPORT_W = 6;
  localparam int MAX_PKT_BYTES = 4224;    // 66 blocks
  localparam int MAX_PKT_BLOCKS = 66;

  // QUEUES AND CREDITS
  localparam int DESC_SLOTS = 16;         // descriptor FIFO per VL, also the number of chains
  localparam int PF_TAG_W = VL_W + $clog2(DESC_SLOTS);  // prefetch tag {vl, slot}
  localparam int WALK_QUEUE = 24;         // packets requested and not yet taken by the walker
  localparam int WALK_DISCARDS = 8;       // walker discard queue per port
  localparam int CHAIN_CREDITS = 8;       // chain writes in flight per port
  localparam int PF_CREDITS = 8;          // prefetch reads in flight per port
  localparam int XBAR_CREDITS = 32;       // read-link blocks after core reset
  localparam int QUOTA_LIMIT = 1664;      // 2048 less three banks
  localparam int QUOTA_DEFAULT = QUOTA_LIMIT / (PORTS * DATA_VLS);
  localparam int STAGE_BLOCKS = 16;       // blocks staged in the partition, asking or granted

  // SCHEDULE
  // A decision is registered at the centre at edge d. A write of port p to bank
  // b reaches the SRAM at edge d + WRITE_BASE + hops(b,p). A read for port q
  // from bank b reaches the SRAM at edge d + READ_LEAD - 1 - hops(b,q), and its
  // beat is on the xbar pins after edge d + READ_LEAD.
  // The partition holds a granted block LAUNCH_DELAY cycles before its beats
  // leave, so that every write is decided before any read of its bank edge.
  localparam int LAUNCH_DELAY = 8;
  localparam int WRITE_BASE = 4 + LAUNCH_DELAY;
  localparam int READ_LEAD = 14;          // decision to beat on the xbar pins
  localparam int READ_CMD = 3;            // centre output register to SRAM edge
  // A freed block's last read lands at most 13 edges after the free decision, and
  // its next write 13 or more edges after a grant that follows the push, so two
  // cycles would do. Four keeps the free-list paths short enough for 640 ps.
  localparam int FREE_DELAY = 4;          // decision of a last read to free-list push
  localparam int MAX_HOPS = 4;

  // LINK ENTRY
  localparam int LINK_NEXT_LSB = 0;       // next block of the packet
  localparam int LINK_FREE_LSB = 11;      // next block of the bank's free list
  localparam int LINK_CHAIN_LSB = 22;     // chained packet: first block
  localparam int LINK_BYTES_LSB = 33;     // chained packet: bytes
  localparam int LINK_OPORT_LSB = 46;     // chained packet: output port
  localparam int LINK_VL_LSB = 52;        // chained packet: VL
  localparam int LINK_END_BIT = 56;       // the free link ends the bank's free list
  localparam int DESC_W = BLK_W + BYTES_W + OPORT_W;  // {first, bytes, oport}

  function automatic int region_of(input int bank);
    return bank / 4;
  endfunction

  function automatic int hops(input int bank, input int port);
    int distance;
    distance = region_of(bank) - port;
    if (distance < 0) distance = -distance;
    return distance + 1;
  endfunction

  function automatic logic [6:0] blocks_of(input logic [BYTES_W-1:0] bytes);
    return 7'((bytes + 13'd63) >> 6);
  endfunction

endpackage
