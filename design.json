{
  "top": "pfe",
  "files": [
    "rtl/pfe_clock_gate.sv",
    "rtl/pfe_sync.sv",
    "rtl/pfe_reset_sync.sv",
    "rtl/pfe_sram_128x64.sv",
    "rtl/pfe_sram_256x64.sv",
    "rtl/pfe_sram_64x256.sv",
    "rtl/pfe_rf_128x64.sv",
    "rtl/pfe_fp_finite.sv",
    "rtl/pfe_fp_csa_tree.sv",
    "rtl/pfe_fmul.sv",
    "rtl/pfe_fadd.sv",
    "rtl/pfe_fp_from_int.sv",
    "rtl/pfe_fp_to_int.sv",
    "rtl/pfe_apb_bridge.sv",
    "rtl/pfe_regs.sv",
    "rtl/pfe_loader.sv",
    "rtl/pfe_issue.sv",
    "rtl/pfe_pair.sv",
    "rtl/pfe_repulsion.sv",
    "rtl/pfe_force.sv",
    "rtl/pfe_lane.sv",
    "rtl/pfe_nbr_accum.sv",
    "rtl/pfe_home_accum.sv",
    "rtl/pfe_drain.sv",
    "rtl/pfe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.714, "target_ns": 0.714},
    {"port": "apb_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pfe_tb",
    "files": ["tb/pfe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=tables",
      "+test=backpressure",
      "+test=short_sets",
      "+test=self_region",
      "+test=drops",
      "+test=extremes",
      "+test=framing",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=core_reset_apb",
      "+test=resets_together"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pfe_model.py",
  "macros": ["fakeram7_128x64", "fakeram_256x64", "fakeram7_64x256", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/pfe_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
