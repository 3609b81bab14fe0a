{
  "top": "heze_demod",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "dsp_clk", "period_ns": 10.0,   "target_ns": 10.0},
    {"port": "adc_clk", "period_ns": 10.526, "target_ns": 10.526},
    {"port": "dec_clk", "period_ns": 9.091,  "target_ns": 9.091},
    {"port": "pclk",    "period_ns": 20.0,   "target_ns": 20.0}
  ],
  "reset": {"port": "dsp_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "adc_rst_n", "active": "low", "sync": false},
    {"port": "dec_rst_n", "active": "low", "sync": false},
    {"port": "presetn",   "active": "low", "sync": false}
  ],
  "bench": {
    "top": "heze_demod_tb",
    "files": ["tb/heze_demod_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/chain.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_msym_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
