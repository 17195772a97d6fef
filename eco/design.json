{
  "top": "frx",
  "files": [
    "build/eco/src/rtl/clock_gate.v",
    "build/eco/src/rtl/sync_2ff.v",
    "build/eco/src/rtl/reset_sync.v",
    "build/eco/src/rtl/sram_256x128.v",
    "build/eco/src/rtl/regfile_128x64.v",
    "build/eco/src/rtl/clock_reset.v",
    "build/eco/src/rtl/rx_in.v",
    "build/eco/src/rtl/rx_crc_matrix.v",
    "build/eco/src/rtl/rx_crc.v",
    "build/eco/src/rtl/cdc_fifo.v",
    "build/eco/src/rtl/flit_dec.v",
    "build/eco/src/rtl/wr_pool.v",
    "build/eco/src/rtl/rob_ctl.v",
    "build/eco/src/rtl/bank_slice.v",
    "build/eco/src/rtl/acknak.v",
    "build/eco/src/rtl/tlp_parser_rotate.v",
    "build/eco/src/rtl/tlp_parser_pack.v",
    "build/eco/src/rtl/tlp_parser.v",
    "build/eco/src/rtl/hdr_queue.v",
    "build/eco/src/rtl/fab_out.v",
    "build/eco/src/rtl/apb_regs.v",
    "build/eco/src/rtl/frx.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_rx",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_apb",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "frx_tb",
    "files": [
      "build/eco/src/tb/models/fakeram_256x128.v",
      "build/eco/src/tb/models/fakeregfile_128x64.v",
      "build/eco/src/tb/frx_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=replay",
      "+test=backpressure",
      "+test=backpressure +seed=7",
      "+test=resets",
      "+test=apb",
      "+test=testmode",
      "+test=random",
      "+test=readonly"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/refmodel/frx_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_flit",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
