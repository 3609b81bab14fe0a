# ----------------------------------------------------------------------------
# eqcheck.mk  Equivalence of the flow netlists with the RTL
# ----------------------------------------------------------------------------

EQCHECK_DIR    := build/dft/eq
EQCHECK_WALL_S ?= 3600
export EQCHECK_WALL_S

.PHONY: eqcheck eqcheck-synth

# Last netlist of the flow, by default the placed one
eqcheck: $(STAGE_NETLIST)
	tools/eqcheck.sh $< $(EQCHECK_DIR)/$(NETLIST_STAGE)

eqcheck-synth: $(SYNTH_NETLIST)
	tools/eqcheck.sh $< $(EQCHECK_DIR)/synth
