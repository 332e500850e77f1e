{
  "top": "oliveira_dsp",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "apb_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "oliveira_dsp_tb",
    "files": ["tb/oliveira_dsp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=isa", "+test=mac", "+test=workload", "+test=ecc", "+test=scrub", "+test=subword",
                 "+test=tmr", "+test=resets", "+test=stream", "+test=powerup", "+test=apbrace",
                 "+test=wordpath"]
  },
  "spec": "doc/plan.rst",
  "model": "model/oliveira_model.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_fir_mmacs", "claimed": null},
  "lineage": {"kind": "own", "documents": ["RV32I instruction classes and encoding formats",
                                           "RV32I register model, arithmetic, logic, shift and compare"]}
}
