{
  "top": "sumbawa_cal",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux2.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/cal_clock_mux.sv",
    "rtl/pass_through.sv",
    "rtl/metal_revision.sv",
    "rtl/ahb_regs.sv",
    "rtl/sample_intake.sv",
    "rtl/tone_nco.sv",
    "rtl/correlator.sv",
    "rtl/corr_store.sv",
    "rtl/despreader.sv",
    "rtl/frame_ctrl.sv",
    "rtl/rls_multiplier.sv",
    "rtl/rls_seed_rom.sv",
    "rtl/rls_lane.sv",
    "rtl/rls_engine.sv",
    "rtl/rls_state.sv",
    "rtl/publish_cordic.sv",
    "rtl/publish.sv",
    "rtl/sumbawa_cal.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_sa", "period_ns": 13.333, "target_ns": 11.111},
    {"port": "clk_sb", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "rc_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "cal_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "sumbawa_cal_tb",
    "files": [
      "tb/sumbawa_cal_tb_pkg.sv",
      "tb/clock_monitor.sv",
      "tb/pass_through_monitor.sv",
      "tb/sumbawa_cal_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=func_b",
      "+test=ahb",
      "+test=backpressure",
      "+test=reset_cal +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_h +verilator+rand+reset+2 +verilator+seed+12",
      "+test=reset_both +seed=3 +verilator+rand+reset+2 +verilator+seed+13",
      "+test=frames",
      "+test=switch +seed=5",
      "+test=restart",
      "+test=scan",
      "+test=enable_fall"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": ["constraints/func_a.sdc", "constraints/func_b.sdc", "constraints/shift.sdc"]
  },
  "goal": {"figure": "update_cycles_over_budget", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
