{
  "top": "frx",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/sram_256x128.v",
    "rtl/regfile_128x64.v",
    "rtl/clock_reset.v",
    "rtl/rx_in.v",
    "rtl/rx_crc_matrix.v",
    "rtl/rx_crc.v",
    "rtl/cdc_fifo.v",
    "rtl/flit_dec.v",
    "rtl/wr_pool.v",
    "rtl/rob_ctl.v",
    "rtl/bank_slice.v",
    "rtl/acknak.v",
    "rtl/tlp_parser_rotate.v",
    "rtl/tlp_parser_pack.v",
    "rtl/tlp_parser.v",
    "rtl/hdr_queue.v",
    "rtl/fab_out.v",
    "rtl/apb_regs.v",
    "rtl/frx.v"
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
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeregfile_128x64.v",
      "tb/frx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
      "+test=readonly",
      "+test=stall",
      "+test=linerate"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/refmodel/frx_model.py",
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
