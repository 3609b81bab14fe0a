# ----------------------------------------------------------------------------
# equivalence.mk  Equivalence of the flow netlists with the RTL
# ----------------------------------------------------------------------------

EQCHECK_DIR    := build/dft/eq
EQUIVALENCE_WALL_S ?= 3600
EQCHECK_WALL_S ?= $(EQUIVALENCE_WALL_S)
export EQCHECK_WALL_S

.PHONY: equivalence equivalence-synth release-netlist equivalence-release equivalence-release-fault

# Last netlist of the flow, by default the placed one
equivalence: $(STAGE_NETLIST)
	tools/eqcheck.sh $< $(EQCHECK_DIR)/$(NETLIST_STAGE)

equivalence-synth: $(SYNTH_NETLIST)
	tools/eqcheck.sh $< $(EQCHECK_DIR)/synth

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
