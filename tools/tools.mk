# ----------------------------------------------------------------------------
# tools.mk  Tool names and options of the flow
# ----------------------------------------------------------------------------

# ============================================================================
# Synthesis
# ============================================================================

SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT)

# ============================================================================
# Layout
# ============================================================================

# Each stage script runs in a fresh session, which ends with the script
PNR          := laypnr
PNR_RUN       = $(PNR) -exit

# Settings of the layout tool's own that the clock tree, routing and ECO
# stages source once the database is read
export PNR_SETTINGS := tools/pnr_settings.tcl

# ============================================================================
# Simulation and equivalence
# ============================================================================

SIM          := poppy
EQUIV        := eqcheck

# Gate-level runs take the kit's zero-delay models, so timing checks are off
SIM_NETLIST   = $(SIM) sim -nospecify --threads 4 --build-threads 4 --seed 1

# ============================================================================
# Pictures
# ============================================================================

# The layout tool draws nothing, so pictures come from OpenROAD on the DEF
VIEWER       := openroad
VIEWER_RUN    = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -exit
