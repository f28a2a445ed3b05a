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
    "rtl/rc_bank_fill_table.sv",
    "rtl/rc_bank_wait_queue.sv",
    "rtl/rc_bank.sv",
    "rtl/rc_front_split.sv",
    "rtl/rc_front_walk.sv",
    "rtl/rc_front_meta.sv",
    "rtl/rc_front_dispatch.sv",
    "rtl/rc_front_fill_queue.sv",
    "rtl/rc_front_read.sv",
    "rtl/rc_front_frames.sv",
    "rtl/rc_front.sv",
    "rtl/rc_top_reg.sv",
    "rtl/rc_top_stage.sv",
    "rtl/rc_top_rsp_stage.sv",
    "rtl/rc_top_reset.sv",
    "rtl/rc_top_rsp_buffer.sv",
    "rtl/rc_top_walk.sv",
    "rtl/rc_gather.sv",
    "rtl/rc_fill_bcast.sv",
    "rtl/rc_bist_ctrl.sv",
    "rtl/rc_reg_port.sv",
    "rtl/rc_reg_core.sv",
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
    "files": [
      "tb/rc_tb_pkg.sv",
      "tb/rc_axi_slave.sv",
      "tb/rc_tb_req_driver.sv",
      "tb/rc_tb_reg_master.sv",
      "tb/rc_tb_protocol_check.sv",
      "tb/rc_ref_model.sv",
      "tb/elvas_rc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=miss +seed=3",
      "+test=meta +seed=4",
      "+test=backpressure +seed=5",
      "+test=bist +seed=6 +fault=once:u_bank3.u_data5,once:u_front.u_mtag0",
      "+test=bist_fault +seed=7 +fault=u_bank1,sa0:u_bank2,tf:u_bank3,rise_up:u_bank0.u_tag1,rise_down:u_bank0.u_tag2,af:u_bank0.u_tag3,fall_up:u_bank0.u_data1,fall_down:u_bank0.u_data2,sa0:u_bank0.u_data3,tf:u_bank0.u_data4,sa1:u_bank0.u_data5,af:u_bank0.u_data6,once:u_bank0.u_data7,fall_down:u_front.u_mtag1,rise_down:u_front.u_mdata1",
      "+test=reset_core +seed=8",
      "+test=reset_reg +seed=13",
      "+test=registers +seed=9",
      "+test=errors +seed=10",
      "+test=miss_rate +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rc_ref_model.sv",
  "macros": ["fakeram7_64x28", "fakeram_256x128", "fakeram7_64x256", "rc_bank", "rc_front"],
  "platform": "asap7",
  "flow": {"config": "flow/elvas_rc/config.mk", "sdc": ["flow/elvas_rc/func.sdc"]},
  "goal": {"figure": "bench_hit_sectors_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
