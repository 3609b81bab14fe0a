# ----------------------------------------------------------------------------
# heze_demod.toml  Sign-off configuration of the flat block, 100 MHz grade
# ----------------------------------------------------------------------------
include = ["signoff/heze_demod.limits.toml", "signoff/heze_demod.common.toml"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Release 1.2 draws at least 10% less than the 280.8 mW of release 1.1 on the
# same workload run
[[goal]]
figure = "power_mw"
max    = 252.7

