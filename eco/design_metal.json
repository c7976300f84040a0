{
  "top": "mlseg",
  "files": [
    "build/metal/src/rtl/mlseg_reset_sync.sv",
    "build/metal/src/rtl/mlseg_clock_gate.sv",
    "build/metal/src/rtl/mlseg_sram_lb.sv",
    "build/metal/src/rtl/mlseg_sram_lt.sv",
    "build/metal/src/rtl/mlseg_sram_st.sv",
    "build/metal/src/rtl/mlseg_divider.sv",
    "build/metal/src/rtl/mlseg_stage.sv",
    "build/metal/src/rtl/mlseg_layer_table.sv",
    "build/metal/src/rtl/mlseg_stats.sv",
    "build/metal/src/rtl/mlseg_in_port.sv",
    "build/metal/src/rtl/mlseg_flow.sv",
    "build/metal/src/rtl/mlseg_out_port.sv",
    "build/metal/src/rtl/mlseg_regs.sv",
    "build/metal/src/rtl/mlseg.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "axi_clk", "period_ns": 17.39, "target_ns": 17.39}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axi_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mlseg_tb",
    "files": ["build/metal/src/tb/mlseg_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=geometry,swapped",
      "+test=min_run,drain",
      "+test=protocol",
      "+test=core_reset",
      "+test=bus_reset +seed=3",
      "+test=resets +seed=4",
      "+test=reset_sweep",
      "+test=bus +seed=5",
      "+test=config,label_stall",
      "+test=random +seed=6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mlseg_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/mlseg_func.sdc", "constraints/mlseg_shift.sdc"]
  },
  "goal": {"figure": "bench_field_period_cycles", "claimed": 129600},
  "lineage": {"kind": "own", "documents": []}
}
