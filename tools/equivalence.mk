# ----------------------------------------------------------------------------
# equivalence.mk  Equivalence of the flow netlists with the RTL
# ----------------------------------------------------------------------------

EQCHECK_DIR    := build/dft/eq
EQCHECK_WALL_S ?= 3600
export EQCHECK_WALL_S

.PHONY: equivalence equivalence-synth

# Last netlist of the flow, by default the placed one
equivalence: $(STAGE_NETLIST)
	tools/eqcheck.sh $< $(EQCHECK_DIR)/$(NETLIST_STAGE)

equivalence-synth: $(SYNTH_NETLIST)
	tools/eqcheck.sh $< $(EQCHECK_DIR)/synth
