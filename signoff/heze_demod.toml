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
# The layout's LEF copy adds ANTENNAGATEAREA to each input pin, which the kit's LEF lacks
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sram_macro_model.sv"]

# ----------------------------------------------------------------------------
# Timing cases
# ----------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/wmask0*", "*u_macro/addr1*"]
reason = "the SRAM view sets 0.04 ns on its address and mask pins, which no kit cell meets at the slow corner (a buf_16 gives 0.047 ns); each switching pin is driven from a strong cell beside the macro, port 1 is tied off, and every one of these pins is held to the SDC's 0.5 ns"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
