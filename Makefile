# ----------------------------------------------------------------------------
# Makefile  Build of heze_demod from RTL to placement
# ----------------------------------------------------------------------------

include flow/settings.mk
include tools/tools.mk

SHELL := /bin/bash

export FLOW_DIR      := build/flow
# The flow closes the layout at the faster dsp_clk grade, and the hand-off
# gives the functional constraints of both grades
export SDC_FUNC      := constraints/func_110.sdc
export SDC_FUNC_100  := constraints/func.sdc
export SDC_SHIFT     := constraints/scan_shift.sdc
export RTL_FILES     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SRAM_LIB      := $(FLOW_DIR)/views/$(notdir $(SRAM_KIT_LIB))
export SRAM_LEF      := $(FLOW_DIR)/views/$(notdir $(SRAM_KIT_LEF))
# Every stage reads the cell LEF copy, whose antenna diode has no gate area
export CELL_LEF      := $(FLOW_DIR)/views/$(notdir $(CELL_KIT_LEF))
export NPC_CELLS     := $(FLOW_DIR)/views/npc_cells.txt
export SYNTH_DIR     := $(FLOW_DIR)/synth
export SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v

LOG_DIR := $(FLOW_DIR)/logs

.PHONY: all views synth floorplan scan pdn place picture check constraints constraints-check
.DELETE_ON_ERROR:

all: place

views:     $(SRAM_LIB) $(SRAM_LEF) $(CELL_LEF) $(NPC_CELLS)
synth:     $(SYNTH_NETLIST)
floorplan: $(FLOW_DIR)/floorplan.odb
scan:      $(FLOW_DIR)/scan.odb
pdn:       $(FLOW_DIR)/pdn.odb
place:     $(FLOW_DIR)/place.odb

# ============================================================================
# Content signatures
# ============================================================================

# Each stage depends on a list of its inputs' checksums, which is rewritten
# only when a checksum changes, so that a touched but unchanged file, or a
# fresh checkout, rebuilds nothing.
define sign
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

.PHONY: FORCE
FORCE:

$(FLOW_DIR)/sig/views: flow/sram_views.tcl flow/settings.mk FORCE
	$(sign)

$(FLOW_DIR)/sig/cell_views: flow/cell_views.tcl flow/settings.mk FORCE
	$(sign)

$(FLOW_DIR)/sig/npc_cells: flow/npc_cells.py $(CELL_GDS) FORCE
	$(sign)

$(FLOW_DIR)/sig/synth: $(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk flow/settings.mk \
                       $(SRAM_LIB) $(SRAM_LEF) $(CELL_LEF) FORCE
	$(sign)

$(FLOW_DIR)/sig/floorplan: flow/floorplan.tcl flow/libraries.tcl flow/settings.mk $(SDC_FUNC) \
                           $(CELL_LEF) $(SYNTH_NETLIST) FORCE
	$(sign)

$(FLOW_DIR)/sig/scan: flow/scan_swap.tcl flow/libraries.tcl flow/settings.mk $(FLOW_DIR)/floorplan.odb FORCE
	$(sign)

$(FLOW_DIR)/sig/pdn: flow/pdn.tcl flow/libraries.tcl flow/settings.mk $(FLOW_DIR)/scan.odb FORCE
	$(sign)

$(FLOW_DIR)/sig/place: flow/place.tcl flow/libraries.tcl flow/padding.tcl flow/settings.mk $(SDC_FUNC) \
                       $(NPC_CELLS) $(FLOW_DIR)/pdn.odb FORCE
	$(sign)

# ============================================================================
# Stages
# ============================================================================

$(SRAM_LIB) $(SRAM_LEF) &: $(FLOW_DIR)/sig/views
	tclsh flow/sram_views.tcl $(SRAM_KIT_LIB) $(SRAM_KIT_LEF) $(FLOW_DIR)/views

$(CELL_LEF): $(FLOW_DIR)/sig/cell_views
	tclsh flow/cell_views.tcl $(CELL_KIT_LEF) $(FLOW_DIR)/views

$(NPC_CELLS): $(FLOW_DIR)/sig/npc_cells
	@mkdir -p $(@D)
	klayout -zz -r flow/npc_cells.py -rd gds_file=$(CELL_GDS) -rd out_file=$@

$(SYNTH_NETLIST): $(FLOW_DIR)/sig/synth
	@mkdir -p $(LOG_DIR)
	$(SYNTH_RUN) > $(LOG_DIR)/synth.log 2>&1 || (tail -20 $(LOG_DIR)/synth.log; exit 1)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/sig/floorplan
	@mkdir -p $(LOG_DIR)
	$(PNR_RUN) flow/floorplan.tcl > $(LOG_DIR)/floorplan.log 2>&1 || (tail -20 $(LOG_DIR)/floorplan.log; exit 1)

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/sig/scan
	$(PNR_RUN) flow/scan_swap.tcl > $(LOG_DIR)/scan.log 2>&1 || (tail -20 $(LOG_DIR)/scan.log; exit 1)

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/sig/pdn
	$(PNR_RUN) flow/pdn.tcl > $(LOG_DIR)/pdn.log 2>&1 || (tail -20 $(LOG_DIR)/pdn.log; exit 1)

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/sig/place
	$(PNR_RUN) flow/place.tcl > $(LOG_DIR)/place.log 2>&1 || (tail -20 $(LOG_DIR)/place.log; exit 1)

# ============================================================================
# Constraints of the 110 MHz grade
# ============================================================================

# Generated from func.sdc; constraints-check fails if the committed copy is not
# what the generator gives
constraints:
	python3 scripts/grade_sdc.py $(SDC_FUNC_100) 9.091 $(SDC_FUNC)

constraints-check:
	python3 scripts/grade_sdc.py --check $(SDC_FUNC_100) 9.091 $(SDC_FUNC)

# ============================================================================
# Checks and pictures
# ============================================================================

check: $(FLOW_DIR)/place.odb
	$(PNR_RUN) scripts/check_floorplan.tcl

PICTURE_DEF ?= $(FLOW_DIR)/place.def
PICTURE_PNG ?= $(FLOW_DIR)/place.png
export PICTURE_DEF PICTURE_PNG

picture: $(FLOW_DIR)/place.odb
	$(VIEWER_RUN) scripts/picture.tcl > $(LOG_DIR)/picture.log 2>&1 || (tail -20 $(LOG_DIR)/picture.log; exit 1)
	convert $(PICTURE_PNG) -resize 1000x -colors 16 $(PICTURE_PNG)
include tests/tests.mk
include flow/backend.mk
include tests/scan/scan.mk
include tools/equivalence.mk
