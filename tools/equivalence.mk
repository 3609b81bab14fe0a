# ----------------------------------------------------------------------------
# equivalence.mk  Equivalence of the flow netlists with the RTL
# ----------------------------------------------------------------------------

EQCHECK_DIR    := build/dft/eq
EQUIVALENCE_RUN := tools/eqcheck.sh
EQUIVALENCE_DIR := $(EQCHECK_DIR)
export SYNTH_STAGES := $(SYNTH_DIR)/stages
EQUIVALENCE_WALL_S ?= 3600
EQCHECK_WALL_S ?= $(EQUIVALENCE_WALL_S)
export EQCHECK_WALL_S

.PHONY: equivalence equivalence-synth equivalence-fault release-netlist equivalence-release \
        equivalence-release-fault

# Last netlist of the flow, by default the placed one
equivalence: $(STAGE_NETLIST) $(SYNTH_NETLIST)
	$(EQUIVALENCE_RUN) $< $(EQCHECK_DIR)/$(NETLIST_STAGE)

equivalence-synth: $(SYNTH_NETLIST)
	$(EQUIVALENCE_RUN) $< $(EQCHECK_DIR)/synth

# The same proof on a copy of the netlist in which one register of the
# equalizer's LMS error takes the data of its neighbour. Only exit 1 passes.
FAULT_REGISTER := u_equalizer.error_real[3]
FAULT_SOURCE   := u_equalizer.error_real[4]
FAULT_NETLIST  := $(EQCHECK_DIR)/fault_netlist/$(DESIGN_TOP).v

equivalence-fault: $(STAGE_NETLIST) $(SYNTH_NETLIST)
	mkdir -p $(dir $(FAULT_NETLIST))
	python3 scripts/plant_netlist_fault.py $< $(FAULT_NETLIST) '$(FAULT_REGISTER)' '$(FAULT_SOURCE)'
	status=0; $(EQUIVALENCE_RUN) $(FAULT_NETLIST) $(EQCHECK_DIR)/fault || status=$$?; \
	[ $$status -eq 1 ] || { echo "equivalence-fault: exit $$status, where 1 was expected"; exit 1; }

# ============================================================================
# Release netlist
# ============================================================================

RELEASE         := 1.1
RELEASE_COMMIT  := f00ebb0
RELEASE_DIR     := build/release/$(RELEASE)
RELEASE_NETLIST := $(RELEASE_DIR)/build/flow/synth/$(DESIGN_TOP).v
RELEASE_FILES   := Makefile design.json rtl constraints flow tools tests/tests.mk tests/scan/scan.mk

# The release's own make synthesizes its checkout. The file list and make's
# command line of this session are kept from it, since either would replace
# the release's own.
release-netlist: $(RELEASE_NETLIST)

$(RELEASE_NETLIST):
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)
	git archive $(RELEASE_COMMIT) $(RELEASE_FILES) | tar -x -C $(RELEASE_DIR)
	env -u RTL_FILES -u MAKEFLAGS -u MAKEOVERRIDES $(MAKE) -C $(RELEASE_DIR) synth SYNTH_THREADS=$(SYNTH_THREADS)

# ============================================================================
# Netlist against the release
# ============================================================================

CANDIDATE_NETLIST ?= $(SYNTH_NETLIST)

equivalence-release: $(RELEASE_NETLIST) $(CANDIDATE_NETLIST) $(SRAM_LIB)
	tools/eqcheck_release.sh $(RELEASE_NETLIST) $(CANDIDATE_NETLIST) $(EQCHECK_DIR)/release

# The release netlist against itself, with one register clock gate enabled
# by its own test enable, so that it never opens in functional mode. Only
# exit 1 passes.
# A candidate with more gates is not used here, because a fault behind them
# can end as exit 2 when no trace from power-up is found.
equivalence-release-fault: $(RELEASE_NETLIST) $(SRAM_LIB)
	status=0; tools/eqcheck_release.sh --close-one-gate $(RELEASE_NETLIST) $(RELEASE_NETLIST) \
	  $(EQCHECK_DIR)/release_fault || status=$$?; \
	[ $$status -eq 1 ] || { echo "equivalence-release-fault: exit $$status, where 1 was expected"; exit 1; }
