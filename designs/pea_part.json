{
  "top": "pea_part",
  "files": [
    "rtl/pea_pkg.sv",
    "rtl/pea_cg.sv",
    "rtl/pea_rst_sync.sv",
    "rtl/pea_sram_2p.sv",
    "rtl/pea_mbist.sv",
    "rtl/pea_lane_mul.sv",
    "rtl/pea_lane_alu.sv",
    "rtl/pea_lane.sv",
    "rtl/pea_pair_mem.sv",
    "rtl/pea_part.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.51, "target_ns": 8.51}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "pea_tb",
    "instance": "dut.u_part0",
    "files": [
      "rtl/pea_sram_1p.sv",
      "rtl/pea_seq.sv",
      "rtl/pea_mover.sv",
      "rtl/pea_ctrl.sv",
      "rtl/pea_bcast.sv",
      "rtl/pea_top.sv",
      "tb/pea_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=backpressure +seed=3",
      "+test=frames+slow +seed=5",
      "+test=reset_core +seed=7",
      "+test=reset_lite +seed=11",
      "+test=reset_both +seed=13",
      "+test=reset_window +seed=19",
      "+test=events",
      "+test=bist",
      "+test=regs",
      "+test=lanes +seed=17"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pea_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/pea_part.mk", "sdc": ["constraints/pea_part.sdc"]},
  "goal": {"figure": "bench_pixels_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
