{
  "top": "hfu",
  "files": [
    "rtl/hfu_pkg.sv",
    "rtl/hfu_sync.sv",
    "rtl/hfu_reset_sync.sv",
    "rtl/hfu_clock_gate.sv",
    "rtl/hfu_clock_mux.sv",
    "rtl/hfu_sram_64x256.sv",
    "rtl/hfu_rf_64x64.sv",
    "rtl/hfu_rf_128x64.sv",
    "rtl/hfu_async_fifo.sv",
    "rtl/hfu_head.sv",
    "rtl/hfu_hazard.sv",
    "rtl/hfu_log.sv",
    "rtl/hfu_merge.sv",
    "rtl/hfu_issue.sv",
    "rtl/hfu_readtag.sv",
    "rtl/hfu_route.sv",
    "rtl/hfu_sequencer.sv",
    "rtl/hfu_regs.sv",
    "rtl/hfu_media.sv",
    "rtl/hfu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.952, "target_ns": 0.952},
    {"port": "clk_cfg", "period_ns": 1.904, "target_ns": 1.904},
    {"port": "clk_mem", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "clk_tst", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cfg_n", "active": "low", "sync": false},
    {"port": "rst_mem_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "hfu_tb",
    "files": ["model/fakeram7_64x256.sv", "model/fakeregfile_64x64.sv", "model/fakeregfile_128x64.sv", "model/hfu_model_pkg.sv", "tb/hfu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hazard",
      "+test=backpressure",
      "+test=failover",
      "+test=failover_double",
      "+test=fence",
      "+test=reset_core",
      "+test=reset_mem",
      "+test=reset_cfg",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hfu_model_pkg.sv",
  "macros": ["fakeram7_64x256", "fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/hfu_func.sdc"]},
  "goal": {"figure": "bench_write_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
