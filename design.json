{
  "top": "elvas_rc",
  "files": [
    "rtl/rc_pkg.sv",
    "rtl/rc_sync.sv",
    "rtl/rc_reset_sync.sv",
    "rtl/rc_clock_gate.sv",
    "rtl/rc_bist_collar.sv",
    "rtl/rc_sram_64x28.sv",
    "rtl/rc_sram_256x128.sv",
    "rtl/rc_sram_64x256.sv",
    "rtl/rc_bank.sv",
    "rtl/rc_front.sv",
    "rtl/elvas_rc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "elvas_rc_tb",
    "files": ["tb/elvas_rc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rc_ref_model.sv",
  "macros": ["fakeram7_64x28", "fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/elvas_rc/config.mk", "sdc": ["flow/elvas_rc/func.sdc"]},
  "goal": {"figure": "bench_hit_sectors_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
