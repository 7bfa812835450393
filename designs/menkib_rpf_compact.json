{
  "top": "menkib_rpf",
  "files": [
    "rtl/rpf_pkg.sv",
    "rtl/rpf_clock_gate.sv",
    "rtl/rpf_sram_sp_256x64.sv",
    "rtl/rpf_sram_tp_64x64.sv",
    "rtl/rpf_clock_divider.sv",
    "rtl/rpf_ctl_regs.sv",
    "rtl/rpf_event_counters.sv",
    "rtl/rpf_region_tracker.sv",
    "rtl/rpf_predecoder.sv",
    "rtl/rpf_compactor.sv",
    "rtl/rpf_installer.sv",
    "rtl/rpf_lookup.sv",
    "rtl/menkib_rpf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "axi_aresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "menkib_rpf_tb",
    "files": [
      "rtl/models/fakeram_256x64.v",
      "rtl/models/fakeregfile_64x64.v",
      "tb/rpf_ref_model.sv",
      "tb/rpf_tb_l2.sv",
      "tb/menkib_rpf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=pattern",
      "+test=directed",
      "+test=resets",
      "+test=axi",
      "+test=conflict",
      "+test=clear",
      "+test=return_off",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rpf_ref_model.sv",
  "macros": ["fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_compact.mk",
    "sdc": ["constraints/menkib_rpf.func.sdc"]
  },
  "goal": {"figure": "bench_fill_lines_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
