{
  "top": "cpd_locator",
  "files": [
    "rtl/cpd_sync.sv",
    "rtl/cpd_reset_sync.sv",
    "rtl/cpd_clock_gate.sv",
    "rtl/cpd_sram_512x64.sv",
    "rtl/cpd_sram_512x32.sv",
    "rtl/cpd_sram_256x32.sv",
    "rtl/cpd_tap.sv",
    "rtl/cpd_bist.sv",
    "rtl/cpd_accumulator.sv",
    "rtl/cpd_butterfly.sv",
    "rtl/cpd_engine_ports.sv",
    "rtl/cpd_engine_sequencer.sv",
    "rtl/cpd_readout.sv",
    "rtl/cpd_engine.sv",
    "rtl/cpd_reference_gen.sv",
    "rtl/cpd_register_file.sv",
    "rtl/cpd_ring_node.sv",
    "rtl/cpd_sample_align.sv",
    "rtl/cpd_sample_store.sv",
    "rtl/cpd_scheduler.sv",
    "rtl/cpd_locator.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.5,   "target_ns": 7.5},
    {"port": "ring_clk", "period_ns": 32.0,  "target_ns": 32.0},
    {"port": "tck",      "period_ns": 50.0,  "target_ns": 50.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false},
    {"port": "trst_n",     "active": "low", "sync": false}
  ],
  "bench": {
    "top": "cpd_locator_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 8,
    "plusargs": [
      "+test=workload +period_ns=7.5",
      "+test=cases +period_ns=7.5",
      "+test=offset_max +then=profile_hold +period_ns=7.5",
      "+test=two_runs +then=ring_queue +period_ns=7.5",
      "+test=settings_during_run +then=status_done +period_ns=7.5",
      "+test=ring_b2b +then=ring_read_only +period_ns=7.5",
      "+test=tap +then=bist_restart +period_ns=7.5",
      "+test=bist_midrun +then=bist_reload +period_ns=7.5",
      "+test=bist +period_ns=7.5",
      "+test=bist_fault +sram_stuck=u_dl3 +sram_coupling=u_wb2 +period_ns=7.5",
      "+test=errors +period_ns=7.5",
      "+test=resets +then=core_reset_edge +period_ns=7.5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cpd_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/cpd_locator.sdc"]},
  "goal": {"figure": "bench_block_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
