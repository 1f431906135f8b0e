{
  "top": "sf_slice",
  "files": [
    "rtl/sf_pkg.sv",
    "rtl/sf_ecc_enc.sv",
    "rtl/sf_ecc_dec.sv",
    "rtl/sf_sram_256x64.sv",
    "rtl/sf_clock_gate.sv",
    "rtl/sf_sync.sv",
    "rtl/sf_reset_sync.sv",
    "rtl/sf_req_queue.sv",
    "rtl/sf_bank_issue.sv",
    "rtl/sf_way_pair.sv",
    "rtl/sf_bank_merge.sv",
    "rtl/sf_rsp_merge.sv",
    "rtl/sf_binv_table.sv",
    "rtl/sf_walk_engine.sv",
    "rtl/sf_regs.sv",
    "rtl/sf_cfg_port.sv",
    "rtl/sf_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "cfg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "sf_slice_tb",
    "files": ["tb/sf_tb_pkg.sv", "tb/sf_ref_model.sv", "tb/sf_slice_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 6,
    "plusargs": [
      "+test=idle",
      "+test=workload",
      "+test=drain_idle",
      "+test=registers",
      "+test=ecc",
      "+test=hazards",
      "+test=backpressure",
      "+test=reset_clk",
      "+test=reset_port",
      "+test=reset_cfg",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/sf_ref_model.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/sf_slice_func.sdc"]},
  "goal": {"figure": "bench_requests_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
