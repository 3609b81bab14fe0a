# ----------------------------------------------------------------------------
# heze_demod_110.toml  Sign-off configuration of the flat block, 110 MHz grade
# ----------------------------------------------------------------------------
# The same build as heze_demod.toml, judged with dsp_clk at 9.091 ns
include = ["signoff/heze_demod_110.limits.toml", "signoff/heze_demod.common.toml"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func_110.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The workload played with dsp_clk at 9.091 ns
[power]
workload = "test=workload_110,seed=1,period_ns=9.091"

