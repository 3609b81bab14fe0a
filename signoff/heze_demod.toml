# ----------------------------------------------------------------------------
# heze_demod.toml  Sign-off configuration of the flat block
# ----------------------------------------------------------------------------
include = "signoff/heze_demod.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/synth/heze_demod.v"
odb   = "build/flow/final/heze_demod.odb"
gds   = "build/flow/final/heze_demod.gds"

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
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sram_macro_model.sv"]
