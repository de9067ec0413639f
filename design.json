{
  "top": "plover_rsu",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/config_regs.sv",
    "rtl/element_input.sv",
    "rtl/radix_lane.sv",
    "rtl/prefix_sum.sv",
    "rtl/beat_queue.sv",
    "rtl/insertion_sorter.sv",
    "rtl/descriptor_stack.sv",
    "rtl/scheduler.sv",
    "rtl/plover_rsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.875,
      "target_ns": 1.875
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "plover_rsu_tb",
    "files": [
      "tb/plover_rsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=stalls +seed=3",
      "+test=groups,flush_rate,prefix_overlap",
      "+test=sorters +seed=8",
      "+test=overflow",
      "+test=abort +seed=4",
      "+test=reset +seed=5",
      "+test=reset_sweep,reset_race +seed=6",
      "+test=axil +seed=7",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/plover_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/plover_rsu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
