# ----------------------------------------------------------------------------
# backend.mk  Clock tree, routing, ECO, final and hand-off stages
# ----------------------------------------------------------------------------

# ============================================================================
# Settings
# ============================================================================

# Corners and extraction
export FAST_LIB              := $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export RULES_DIR             := $(PDK_ROOT)/sky130A/libs.tech/openlane
export EXTRACTION_RULES_SLOW := $(RULES_DIR)/rules.openrcx.sky130A.max.calibre
export EXTRACTION_RULES      := ss $(EXTRACTION_RULES_SLOW) \
                                ff $(RULES_DIR)/rules.openrcx.sky130A.min.calibre

# Clock tree and repair
export CTS_ROOT_BUFFER       := sky130_fd_sc_hd__clkbuf_16
export CTS_BUFFERS           := sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_CLUSTER_SIZE      := 24
export CTS_CLUSTER_DIAMETER  := 60
export CTS_MAX_SKEW          := 0.35
# Registers that one copy of a group clock gate drives, and their largest
# half-perimeter in um, which is the diameter of the tree's own leaf clusters
export CTS_GATE_CLUSTER      := 8
export CTS_GATE_SPAN         := 60
# Upper dsp_clk tree: taps of at most CLOCK_TAP_LOADS loads within a unit,
# loads over CLOCK_TAP_REACH um from their unit's nearest tap go to the
# nearest tap, and up to CLOCK_ROOT_TAPS neighbouring taps within
# CLOCK_ROOT_SPAN um of half-perimeter share a trunk, repeated every
# CLOCK_REPEATER_SPAN um at most, the branches to the taps counted. At the
# clock tree stage a tap CLOCK_DELAY_STEP ns or more before the latest tap
# gets a delay cell, in at
# most CLOCK_DELAY_ROUNDS rounds. At the ECO stage the branches two levels
# below the taps are aimed at the mean below which CLOCK_ROUTED_SHARE of the
# sinks lie, and one CLOCK_ROUTED_STEP ns or more early gets a delay cell for
# every CLOCK_DELAY_TIME ns.
# On for dsp_clk. With repeated trunks and the ECO balance it met the clock
# limits on every placement that was run (Run clock_upper, section 6), while
# the insertion of the builder's whole tree moves with the netlist and has
# passed the 4.5 ns limit (Release 1.8: carrier loop re-acquisition, section
# 2). Empty leaves the whole tree to the builder.
export CLOCK_UPPER           := dsp_clk
export CLOCK_TAP_BUFFER      := sky130_fd_sc_hd__clkbuf_16
export CLOCK_TAP_LOADS       := 400
export CLOCK_TAP_MIN         := 60
export CLOCK_TAP_REACH       := 400
export CLOCK_ROOT_TAPS       := 3
export CLOCK_ROOT_SPAN       := 700
# Roots on the stop gate at most: each root's input adds 7.5 fF, and the
# sdlclkp_4 stays under the 0.5 ns slew limit at ss up to about 12 of them
export CLOCK_ROOTS_MOST      := 10
export CLOCK_REPEATER_SPAN   := 1400
export CLOCK_DELAY_CELL      := sky130_fd_sc_hd__clkbuf_2
export CLOCK_DELAY_STEP      := 0.2
export CLOCK_DELAY_ROUNDS    := 5
export CLOCK_ROUTED_STEP     := 0.1
export CLOCK_DELAY_TIME      := 0.25
export CLOCK_ROUTED_SHARE    := 0.99
export PORT_BUFFER           := sky130_fd_sc_hd__buf_4
export SRAM_TIE_OFFSET       := 12
export RESET_SOURCES         := u_adc_control.u_pin_reset u_dsp_control.u_pin_reset \
                                u_dsp_control.u_domain_reset u_dec_control.u_pin_reset u_pclk_reset
export RESET_TREE_LEAF       := 16
export RESET_TREE_FANOUT     := 6
export RESET_TREE_TOP        := 4
export RESET_TREE_LEAF_BUFFER     := sky130_fd_sc_hd__buf_4
export RESET_TREE_BUFFER          := sky130_fd_sc_hd__buf_8
export RESET_TREE_BUFFER_INVERTED := sky130_fd_sc_hd__inv_8
export SLEW_MARGIN           := 10
export CAP_MARGIN            := 10
export SETUP_MARGIN          := 0.35
export HOLD_MARGIN           := 0.05

# Routing
export ROUTE_ADJUSTMENT      := met1 0.45 met2 0.35 met3 0.2 met4 0.15
export DIODE_CELL            := sky130_fd_sc_hd__diode_2
# Antenna repair keeps 30% below the rule on global routes and 10% on
# detailed routes (flow/antenna_margin.tcl)
export ROUTED_ANTENNA_MARGIN := 10
export ROUTE_WNS_FLOOR       := -0.3
export ROUTE_ITERATIONS      := 64

# Final
export FILL_CELLS            := sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 \
                                sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
export FINAL_SOURCE          := $(FLOW_DIR)/eco.odb
GDS_TECH                     := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
GDS_CELLS                    := $(KIT_DIR)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
                                $(KIT_DIR)/sky130_sram_macros/gds/$(SRAM_NAME).gds

# Clock targets of the specification
export CLOCK_INSERTION_MAX   ?= adc_clk 3.5 dsp_clk 4.5 dec_clk 3.5 pclk 3.5
export CLOCK_SKEW_MAX        ?= 0.6
export PORT_SPREAD_MAX       ?= 0.3

FLOW_HOME  ?= /opt/orfs/flow
EXPORT_RUN  = openroad -no_splash -exit
FINAL     := $(FLOW_DIR)/final
HANDOFF   := $(FLOW_DIR)/handoff

.PHONY: cts route eco final handoff check_clocks layout_picture

cts:     $(FLOW_DIR)/cts.odb
route:   $(FLOW_DIR)/route.odb
eco:     $(FLOW_DIR)/eco.odb
final:   $(FINAL)/heze_demod.odb $(FINAL)/heze_demod.gds $(LOG_DIR)/final_timing.log
handoff: final $(HANDOFF)/heze_demod.gds $(HANDOFF)/heze_demod.lef \
         $(HANDOFF)/heze_demod_ss.lib $(HANDOFF)/heze_demod_ff.lib

# ============================================================================
# Content signatures
# ============================================================================

$(FLOW_DIR)/sig/cts: flow/cts.tcl flow/clock_trunk.tcl flow/clock_balance.tcl flow/clock_branches.tcl flow/padding.tcl $(NPC_CELLS) flow/reset_trees.tcl flow/corners.tcl flow/backend.mk $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_DIR)/place.odb FORCE
	$(sign)

$(FLOW_DIR)/sig/route: flow/route.tcl flow/antenna_margin.tcl $(PNR_SETTINGS) flow/padding.tcl $(NPC_CELLS) flow/corners.tcl flow/backend.mk $(SDC_FUNC) $(FLOW_DIR)/cts.odb FORCE
	$(sign)

$(FLOW_DIR)/sig/eco: flow/eco.tcl flow/antenna_margin.tcl $(PNR_SETTINGS) flow/clock_balance_routed.tcl flow/clock_branches.tcl flow/padding.tcl $(NPC_CELLS) flow/corners.tcl flow/backend.mk $(SDC_FUNC) $(FLOW_DIR)/route.odb FORCE
	$(sign)

$(FLOW_DIR)/sig/final: flow/final.tcl flow/export.tcl flow/export_mode.tcl flow/gds.py flow/corners.tcl flow/backend.mk \
                       $(SDC_FUNC) $(SDC_FUNC_100) $(SDC_SHIFT) $(FLOW_DIR)/eco.odb FORCE
	$(sign)

$(FLOW_DIR)/sig/final_timing: flow/final_timing.tcl flow/backend.mk $(FINAL)/heze_demod.odb FORCE
	$(sign)

$(FLOW_DIR)/sig/abstract: flow/abstract.tcl $(FINAL)/heze_demod.odb FORCE
	$(sign)

$(FLOW_DIR)/sig/liberty: flow/liberty.tcl flow/backend.mk $(SDC_FUNC) $(FINAL)/heze_demod.odb FORCE
	$(sign)

# ============================================================================
# Stages
# ============================================================================

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/sig/cts
	@mkdir -p $(LOG_DIR)
	$(PNR_RUN) flow/cts.tcl > $(LOG_DIR)/cts.log 2>&1 || (tail -20 $(LOG_DIR)/cts.log; exit 1)

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/sig/route
	$(PNR_RUN) flow/route.tcl > $(LOG_DIR)/route.log 2>&1 || (tail -20 $(LOG_DIR)/route.log; exit 1)

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/sig/eco
	$(PNR_RUN) flow/eco.tcl > $(LOG_DIR)/eco.log 2>&1 || (tail -20 $(LOG_DIR)/eco.log; exit 1)

# The layout tool's own database stays as final.odb. Sign-off opens a copy
# in OpenROAD's schema, rebuilt from the DEF.
$(FINAL)/heze_demod.odb $(FINAL)/heze_demod.gds &: $(FLOW_DIR)/sig/final
	$(PNR_RUN) flow/final.tcl > $(LOG_DIR)/final.log 2>&1 || (tail -20 $(LOG_DIR)/final.log; exit 1)
	$(EXPORT_RUN) flow/export.tcl > $(LOG_DIR)/export.log 2>&1 || (tail -20 $(LOG_DIR)/export.log; exit 1)
	EXPORT_SDC=$(SDC_FUNC) EXPORT_NAME=func_110 \
	    $(EXPORT_RUN) flow/export_mode.tcl > $(LOG_DIR)/export_func_110.log 2>&1 || (tail -20 $(LOG_DIR)/export_func_110.log; exit 1)
	EXPORT_SDC=$(SDC_SHIFT) EXPORT_NAME=scan_shift \
	    $(EXPORT_RUN) flow/export_mode.tcl > $(LOG_DIR)/export_scan_shift.log 2>&1 || (tail -20 $(LOG_DIR)/export_scan_shift.log; exit 1)
	klayout -zz -r flow/gds.py -rd def_file=$(FINAL)/heze_demod.def -rd out_file=$(FINAL)/heze_demod.gds \
	    -rd tech_file=$(GDS_TECH) -rd lef_files="$(abspath $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF))" \
	    -rd gds_files="$(GDS_CELLS)" > $(LOG_DIR)/gds.log 2>&1 || (tail -20 $(LOG_DIR)/gds.log; exit 1)

# Each mode and corner is timed in a session of its own on the hand-off
# constraints and parasitics; func is the 100 MHz grade and func_110 the
# 110 MHz grade
TIMING_RUNS := $(foreach mode,func func_110 scan_shift,$(foreach corner,ss ff,$(mode)_$(corner)))

$(LOG_DIR)/final_timing_%.log: $(FLOW_DIR)/sig/final_timing
	TIMING_MODE=$(patsubst %_$(lastword $(subst _, ,$*)),%,$*) TIMING_CORNER=$(lastword $(subst _, ,$*)) \
	TIMING_LIB=$(if $(filter %_ss,$*),$(SLOW_LIB),$(FAST_LIB)) TIMING_THREADS=4 \
	    $(EXPORT_RUN) flow/final_timing.tcl > $@.tmp 2>&1 || (tail -20 $@.tmp; exit 1)
	mv $@.tmp $@

$(LOG_DIR)/final_timing.log: $(foreach run,$(TIMING_RUNS),$(LOG_DIR)/final_timing_$(run).log)
	grep -h '^final: ' $^ > $@
	cat $@

# ============================================================================
# Hand-off abstract and timing models
# ============================================================================

$(HANDOFF)/heze_demod.lef: $(FLOW_DIR)/sig/abstract
	ABSTRACT_LEF=$@ $(PNR_RUN) flow/abstract.tcl > $(LOG_DIR)/abstract.log 2>&1 || (tail -20 $(LOG_DIR)/abstract.log; exit 1)
	grep '^abstract:' $(LOG_DIR)/abstract.log

$(HANDOFF)/heze_demod.gds: $(FINAL)/heze_demod.gds
	@mkdir -p $(@D)
	cp $< $@

# The model's constraints are the hand-off SDC without the driving cells,
# which the model would count into every arc. Earlier builds left a copy in
# the hand-off folder that sources the installed budget procedures, so it is removed.
$(FINAL)/model.sdc: $(FINAL)/heze_demod.odb
	grep -v set_driving_cell $(HANDOFF)/heze_demod_func.sdc > $@
	rm -f $(HANDOFF)/model.sdc

$(HANDOFF)/heze_demod_%.lib: $(FLOW_DIR)/sig/liberty $(FINAL)/model.sdc
	MODEL_CORNER=$* MODEL_LIB=$(if $(filter ss,$*),$(SLOW_LIB),$(FAST_LIB)) \
	    $(PNR_RUN) flow/liberty.tcl > $(LOG_DIR)/liberty_$*.log 2>&1 || (tail -20 $(LOG_DIR)/liberty_$*.log; exit 1)

# ============================================================================
# Hand-off read-back
# ============================================================================

# Each view is read once with the open tools, the SRAM by the kit's own
# Liberty. Every step runs, and the target fails at the end if one found a
# mismatch or could not run.
READ_DIR          := $(FLOW_DIR)/handoff_read
export READ_LIBS_ss := $(SLOW_LIB) $(SRAM_KIT_LIB)
export READ_LIBS_ff := $(FAST_LIB) $(SRAM_KIT_LIB)
export READ_THREADS := 4

.PHONY: handoff-read handoff-read-faults
handoff-read: handoff
	scripts/read_handoff.sh $(HANDOFF) $(LOG_DIR)/final_timing.log $(READ_DIR) 2>&1 | tee $(READ_DIR).log; \
	    exit $${PIPESTATUS[0]}

# Faulty copies of the views, which every step must reject
handoff-read-faults: handoff
	scripts/read_handoff_faults.sh $(HANDOFF) $(LOG_DIR)/final_timing.log $(FLOW_DIR)/handoff_faults

# ============================================================================
# Checks and pictures
# ============================================================================

# Limits may be tightened on the command line, for example CLOCK_SKEW_MAX=0.01
check_clocks: $(FINAL)/heze_demod.odb
	CHECK_DB=$(FLOW_DIR)/final.odb \
	CHECK_SPEF="ss $(HANDOFF)/heze_demod_ss.spef ff $(HANDOFF)/heze_demod_ff.spef" \
	    $(PNR_RUN) scripts/check_clocks.tcl 2>&1 | tee $(LOG_DIR)/check_clocks.log | grep -v '^\[INFO\|^read \|^wrote '; \
	    exit $${PIPESTATUS[0]}

layout_picture: $(FINAL)/heze_demod.odb
	PICTURE_DEF=$(FINAL)/heze_demod.def PICTURE_PNG=doc/layout.png \
	    $(VIEWER_RUN) scripts/picture.tcl > $(LOG_DIR)/layout_picture.log 2>&1 || (tail -20 $(LOG_DIR)/layout_picture.log; exit 1)
	convert doc/layout.png -resize 1000x -colors 16 doc/layout.png

# ============================================================================
# Slack by path group and unit
# ============================================================================

# Each mode and corner in a session of its own on the hand-off constraints
# and parasitics, with the worst dsp_clk paths grouped by unit
GROUPS_DIR  ?= $(FLOW_DIR)/path_groups
GROUPS_RUNS := func_110_ss func_110_ff func_ss scan_shift_ss scan_shift_ff

.PHONY: path-groups
path-groups: $(FINAL)/heze_demod.odb
	rm -rf $(GROUPS_DIR)
	@for run in $(GROUPS_RUNS); do \
	  mode=$${run%_*}; corner=$${run##*_}; out=$(GROUPS_DIR)/$$run; \
	  lib=$(SLOW_LIB); if [ $$corner = ff ]; then lib=$(FAST_LIB); fi; \
	  mkdir -p $$out; \
	  GROUPS_MODE=$$mode GROUPS_CORNER=$$corner GROUPS_OUT=$$out GROUPS_THREADS=4 GROUPS_FLOW_DIR=$(FLOW_DIR) \
	  GROUPS_LIB=$$lib GROUPS_SRAM_LIB=$(SRAM_LIB) \
	      $(EXPORT_RUN) flow/path_groups.tcl > $$out/session.log 2>&1 || { tail -20 $$out/session.log; exit 1; }; \
	  grep -h '^groups: ' $$out/session.log >> $(GROUPS_DIR)/groups.log; \
	done
	cat $(GROUPS_DIR)/groups.log
