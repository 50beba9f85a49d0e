{
  "top": "ibuf_port",
  "files": [
    "rtl/ibuf_pkg.sv",
    "rtl/ibuf_crc_pkg.sv",
    "rtl/ibuf_sync2.sv",
    "rtl/ibuf_reset_sync.sv",
    "rtl/ibuf_clock_mux.sv",
    "rtl/ibuf_clock_gate.sv",
    "rtl/ibuf_rx_capture.sv",
    "rtl/ibuf_rx_fifo.sv",
    "rtl/ibuf_parse.sv",
    "rtl/ibuf_crc_check.sv",
    "rtl/ibuf_secded_encode.sv",
    "rtl/ibuf_write_control.sv",
    "rtl/ibuf_packet_end.sv",
    "rtl/ibuf_ingress.sv",
    "rtl/ibuf_credit.sv",
    "rtl/ibuf_vl_queue.sv",
    "rtl/ibuf_vl_arbiter.sv",
    "rtl/ibuf_request.sv",
    "rtl/ibuf_port_regs.sv",
    "rtl/ibuf_queues.sv",
    "rtl/ibuf_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.64,
      "target_ns": 0.64
    },
    {
      "port": "rx_clk",
      "period_ns": 0.63993,
      "target_ns": 0.63993
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ibuf_tb",
    "files": [
      "rtl/ibuf_pipe.sv",
      "rtl/ibuf_bufmgr_fifo.sv",
      "rtl/ibuf_sram_link.sv",
      "rtl/ibuf_link_bank.sv",
      "rtl/ibuf_free_list.sv",
      "rtl/ibuf_scheduler.sv",
      "rtl/ibuf_rotation.sv",
      "rtl/ibuf_allocator.sv",
      "rtl/ibuf_walker.sv",
      "rtl/ibuf_bufmgr.sv",
      "rtl/ibuf_sram_data.sv",
      "rtl/ibuf_bank.sv",
      "rtl/ibuf_wxbar.sv",
      "rtl/ibuf_rxbar.sv",
      "rtl/ibuf_north.sv",
      "rtl/ibuf_regbus.sv",
      "rtl/ibuf_ahb.sv",
      "rtl/ibuf_top.sv",
      "tb/ibuf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=latency +one_vl",
      "+test=errors",
      "+test=fc_resync",
      "+test=quota",
      "+test=arbitration",
      "+test=resets +seed=1 +verilator+rand+reset+2",
      "+test=collision",
      "+test=collision +short_fill",
      "+test=few_banks",
      "+test=few_banks +long_bursts",
      "+test=odd_banks +discard_flood"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/ibuf_model.py",
  "macros": [
    {
      "name": "fakeram_256x128"
    },
    {
      "name": "fakeram7_256x32"
    },
    {
      "name": "fakeregfile_128x64"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/ibuf_port.tcl",
    "sdc": [
      "constraints/ibuf_port.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
