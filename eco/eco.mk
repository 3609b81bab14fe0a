# ----------------------------------------------------------------------------
# eco.mk  Release 1.3 stop state change, checked on a patched copy
# ----------------------------------------------------------------------------

ECO_DIR       := build/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_BASE      := $(ECO_DIR)/base
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_PATCHES   := eco/rtl.patch eco/tests.patch eco/bench.patch
ECO_SEEDS     := 1 2 3

# Seeded faults of the new stop state reset, applied on top of the patched RTL
ECO_FAULTS    := presetn_clears_stop stop_ack_on_presetn pins_on_presetn stop_write_on_alive

.PHONY: eco-handoff-read eco-route-check eco-flow
.PHONY: eco-tests eco-src eco-units eco-acceptance eco-acceptance-fault eco-xcheck eco-bench \
        eco-synth eco-base eco-changes eco-layout eco-final eco-handoff eco-scan eco-equivalence \
        eco-changes-fault eco-synth-edits eco-equivalence-fault

eco-tests: eco-units eco-acceptance eco-acceptance-fault eco-xcheck eco-bench eco-synth

# ============================================================================
# Copies
# ============================================================================

# A fresh copy of what the tests read. Each patch must apply whole and
# without fuzz, or the copy is refused.
define eco_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tests tb tools design.json $(1)/
	@for patch_file in $(2); do \
	  patch -d $(1) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -s < $$patch_file \
	    || { echo "eco: $$patch_file does not apply"; exit 1; }; \
	done
	@if find $(1) -name '*.rej' | grep -q .; then echo "eco: rejected hunks in $(1)"; exit 1; fi
endef

# The design's description for sign-off names the sources of the copy. The
# bench still runs from the project's root, so its data folders stay as they are.
eco-src:
	$(call eco_copy,$(ECO_SRC),$(ECO_PATCHES))
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  prefix = sys.argv[1] + "/"; \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_SRC) $(ECO_DIR)/design.json

# ============================================================================
# Tests on the patched copy
# ============================================================================

eco-units: eco-src
	@cd $(ECO_SRC) && status=0; \
	  tests/run_units.sh verilator apb_regs clock_control || status=1; \
	  tests/run_units.sh fourstate apb_regs clock_control || status=1; \
	  exit $$status

eco-acceptance: eco-src
	cd $(ECO_SRC) && tests/stop_restart/run.sh $(ECO_SEEDS)

# Every fault of the acceptance list and every fault of the change must make
# the acceptance test fail on the patched RTL
eco-acceptance-fault: eco-src
	@mkdir -p $(ECO_DIR)/faults
	@status=0; \
	for fault in $(ACCEPTANCE_FAULTS) $(ECO_FAULTS); do \
	  patch_file=tests/faults/$$fault.patch; \
	  [ -f $$patch_file ] || patch_file=eco/faults/$$fault.patch; \
	  log=$(CURDIR)/$(ECO_DIR)/faults/$$fault.log; \
	  if (cd $(ECO_SRC) && tests/stop_restart/run.sh --patch $(CURDIR)/$$patch_file 1) > $$log 2>&1; \
	  then echo "$$fault: passes, not caught"; status=1; \
	  elif ! grep -q '^STOP_RESTART FAIL' $$log; then echo "$$fault: did not run, see $$log"; status=1; \
	  else echo "$$fault: caught, $$(grep -c '^ERROR' $$log) errors shown"; fi; \
	done; exit $$status

# The second run powers on without the four-pin overlap, which is not
# allowed, and passes only if the stop state reads unknown
eco-xcheck: eco-src
	@cd $(ECO_SRC) && mkdir -p build/ci; \
	  tools/simulate.sh tests/xcheck/xcheck.f xcheck_tb 1 > build/ci/xcheck.sim.log 2>&1; \
	  status=$$?; tail -n 20 build/ci/xcheck.sim.log; \
	  grep -q '^XCHECK PASS' build/ci/xcheck.sim.log || status=1; \
	  tools/simulate.sh tests/xcheck/xcheck.f xcheck_tb 1 +without_overlap > build/ci/xcheck_without_overlap.log 2>&1 \
	    || status=1; \
	  tail -n 3 build/ci/xcheck_without_overlap.log; \
	  grep -q '^XCHECK WITHOUT OVERLAP PASS' build/ci/xcheck_without_overlap.log || status=1; exit $$status

# The bench's runs that meet presetn, with the bench patch. Both runs must
# be reported, so that a run missing from the bench's list fails.
eco-bench: eco-src
	@mkdir -p $(ECO_DIR)
	cd $(ECO_SRC) && tests/faults/run_fault.sh stops presetn | tee $(CURDIR)/$(ECO_DIR)/bench.txt; \
	  status=$${PIPESTATUS[0]}; \
	  [ "$$(grep -cE '^(stops|presetn) +PASS' $(CURDIR)/$(ECO_DIR)/bench.txt)" = 2 ] || status=1; \
	  exit $$status

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

# A copy of its own, so that the tests may renew theirs meanwhile
# The run follows the operator choices of the base's synthesis, so that the
# logic that the change does not reach is built as the routed database has it
# and the sign-off check of the layout against this netlist can pair it.
eco-synth: $(SRAM_LIB) $(SRAM_LEF) $(SYNTH_NETLIST)
	$(call eco_copy,$(ECO_SYNTH_DIR)/src,eco/rtl.patch)
	@test -s $(SYNTH_DIR)/choices.txt || { echo "eco-synth: no operator choices in $(SYNTH_DIR)"; exit 1; }
	SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_THREADS=4 SYNTH_LIKE=$(abspath $(SYNTH_DIR)/choices.txt) RTL_FILES="$(addprefix $(ECO_SYNTH_DIR)/src/,$(RTL_FILES))" \
	  $(SYNTH_RUN) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1)
	@test -s $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v || { echo "eco: no netlist in $(ECO_SYNTH_DIR)"; exit 1; }

# ============================================================================
# New tests on the base RTL
# ============================================================================

# The new tests run once on the unpatched RTL and must fail there. The base
# RTL has no stop_rst_n port, so the apb_regs bench copy leaves that one
# connection out and builds. The summary is kept as eco/base_rtl_run.txt.
eco-base:
	$(call eco_copy,$(ECO_BASE),eco/tests.patch eco/bench.patch)
	sed -i '/\.stop_rst_n *(stop_rst_n),/d' $(ECO_BASE)/tests/unit/apb_regs_tb.sv
	@cd $(ECO_BASE) && status=0; { \
	  echo "New tests on the base RTL, from make eco-base"; \
	  echo; \
	  if tests/run_units.sh verilator apb_regs > build-apb_regs.txt 2>&1; \
	  then echo "apb_regs unit test: PASS, not caught"; status=1; \
	  else echo "apb_regs unit test: FAIL, as expected"; fi; \
	  grep -E '^[0-9]+ ns: |BENCH FAIL' build/tests/units/verilator/apb_regs.log | head -n 8 | sed 's/^/    /'; \
	  if tests/stop_restart/run.sh 1 > build-acceptance.txt 2>&1; \
	  then echo "acceptance test, seed 1: PASS, not caught"; status=1; \
	  else echo "acceptance test, seed 1: FAIL, as expected"; fi; \
	  grep -E '^ERROR|^presetn|^STOP_RESTART' build/stop_restart/seed_1.log | head -n 12 | sed 's/^/    /'; \
	  if tools/simulate.sh tests/xcheck/xcheck.f xcheck_tb 1 > build-xcheck.txt 2>&1 \
	     && grep -q '^XCHECK PASS' build-xcheck.txt; \
	  then echo "four-state reset check: PASS, not caught"; status=1; \
	  else echo "four-state reset check: FAIL, as expected"; fi; \
	  grep -E '^ERROR|XCHECK' build-xcheck.txt | head -n 4 | sed 's/^/    /'; \
	  if tools/simulate.sh tests/xcheck/xcheck.f xcheck_tb 1 +without_overlap > build-xcheck-overlap.txt 2>&1 \
	     && grep -q '^XCHECK WITHOUT OVERLAP PASS' build-xcheck-overlap.txt; \
	  then echo "four-state power-on without the overlap: PASS, not caught"; status=1; \
	  else echo "four-state power-on without the overlap: FAIL, as expected"; fi; \
	  grep -E '^xcheck without|XCHECK' build-xcheck-overlap.txt | head -n 2 | sed 's/^/    /'; \
	  if tests/faults/run_fault.sh stops > build-bench.txt 2>&1; \
	  then echo "bench run stops: PASS, not caught"; status=1; \
	  else echo "bench run stops: FAIL, as expected"; fi; \
	  sed 's/^/    /' build-bench.txt | head -n 4; \
	  if tests/run_units.sh verilator clock_control > build-clock_control.txt 2>&1; \
	  then echo "clock_control unit test: PASS (clock_control is not changed)"; \
	  else echo "clock_control unit test: FAIL"; status=1; fi; \
	} > summary.txt; cat summary.txt; cp summary.txt $(CURDIR)/eco/base_rtl_run.txt; exit $$status

# ============================================================================
# Change on the routed database
# ============================================================================

ECO_FLOW_DIR      := $(ECO_DIR)/flow
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v
ECO_FINAL         := $(ECO_FLOW_DIR)/final
ECO_HANDOFF       := $(ECO_FLOW_DIR)/handoff
ECO_LOG_DIR       := $(ECO_FLOW_DIR)/logs

# The start is the database that the base flow's final stage read, with the
# parasitics that its timing repair extracted from it
export ECO_START      := $(FLOW_DIR)/eco.odb
export ECO_START_SPEF := $(FLOW_DIR)/eco/repaired
export ECO_CHAINS     := $(SCAN_CHAIN_LIST)
export ECO_EDITS      := $(ECO_FLOW_DIR)/edits.txt
export ECO_FLOW_DIR

# A new cell whose output net spans more than these lengths (um, half
# perimeter at the planned places) takes size 2 or 4 of its kind before repair
export ECO_SIZE_2     := 40
export ECO_SIZE_4     := 100

# The base flow's final-stage scripts, pointed at the change's folder
ECO_STAGE = FLOW_DIR=$(ECO_FLOW_DIR)

# Cones that differ between the two synthesized netlists, as edits of the
# start database. The start's own netlist tells which gates it still has.
eco-changes: eco-synth
	@mkdir -p $(ECO_LOG_DIR)
	NETLIST_DB=$(ECO_START) NETLIST_FILE=$(ECO_FLOW_DIR)/start.v PNR_THREADS=4 $(PNR_RUN) scripts/write_netlist.tcl \
	    > $(ECO_LOG_DIR)/start_netlist.log 2>&1 || (tail -20 $(ECO_LOG_DIR)/start_netlist.log; exit 1)
	python3 eco/cone_changes.py $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(SLOW_LIB) --macro-liberty $(SRAM_LIB) \
	    --layout $(ECO_FLOW_DIR)/start.v --report $(ECO_FLOW_DIR)/cone_changes.txt --edits $(ECO_EDITS)

# A register that takes the data of its neighbour must show as a change
eco-changes-fault: $(SYNTH_NETLIST)
	@mkdir -p $(ECO_FLOW_DIR)/fault
	python3 scripts/plant_netlist_fault.py $(SYNTH_NETLIST) $(ECO_FLOW_DIR)/fault/base.v \
	    'u_equalizer.error_real[3]' 'u_equalizer.error_real[4]'
	python3 eco/cone_changes.py $(ECO_FLOW_DIR)/fault/base.v $(SYNTH_NETLIST) $(SLOW_LIB) --macro-liberty $(SRAM_LIB) \
	    --layout $(SYNTH_NETLIST) --report $(ECO_FLOW_DIR)/fault/cone_changes.txt \
	    --edits $(ECO_FLOW_DIR)/fault/edits.txt
	grep -q 'u_equalizer.error_real\[3\] D:' $(ECO_FLOW_DIR)/fault/cone_changes.txt || \
	    { echo "eco-changes-fault: the moved data pin was not found"; exit 1; }
	@echo "eco-changes-fault: the moved data pin was found"

eco-layout: eco-changes
	$(PNR_RUN) eco/eco_layout.tcl > $(ECO_LOG_DIR)/eco_layout.log 2>&1 || (tail -20 $(ECO_LOG_DIR)/eco_layout.log; exit 1)
	grep '^eco_layout:' $(ECO_LOG_DIR)/eco_layout.log

eco-final:
	$(ECO_STAGE) FINAL_SOURCE=$(ECO_FLOW_DIR)/eco_layout.odb $(PNR_RUN) flow/final.tcl \
	    > $(ECO_LOG_DIR)/final.log 2>&1 || (tail -20 $(ECO_LOG_DIR)/final.log; exit 1)
	$(ECO_STAGE) $(EXPORT_RUN) flow/export.tcl > $(ECO_LOG_DIR)/export.log 2>&1 || (tail -20 $(ECO_LOG_DIR)/export.log; exit 1)
	klayout -zz -r flow/gds.py -rd def_file=$(ECO_FINAL)/heze_demod.def -rd out_file=$(ECO_FINAL)/heze_demod.gds \
	    -rd tech_file=$(GDS_TECH) -rd lef_files="$(abspath $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF))" \
	    -rd gds_files="$(GDS_CELLS)" > $(ECO_LOG_DIR)/gds.log 2>&1 || (tail -20 $(ECO_LOG_DIR)/gds.log; exit 1)
	@status=0; for run in $(TIMING_RUNS); do \
	  corner=$${run##*_}; mode=$${run%_*}; \
	  lib=$(SLOW_LIB); [ $$corner = ff ] && lib=$(FAST_LIB); \
	  $(ECO_STAGE) TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_LIB=$$lib TIMING_THREADS=4 \
	    $(EXPORT_RUN) flow/final_timing.tcl > $(ECO_LOG_DIR)/final_timing_$$run.log 2>&1 || status=1; \
	done; grep -h '^final: ' $(ECO_LOG_DIR)/final_timing_*.log | tee $(ECO_LOG_DIR)/final_timing.log; exit $$status

eco-handoff:
	cp $(ECO_FINAL)/heze_demod.gds $(ECO_HANDOFF)/heze_demod.gds
	$(ECO_STAGE) ABSTRACT_LEF=$(ECO_HANDOFF)/heze_demod.lef $(PNR_RUN) flow/abstract.tcl \
	    > $(ECO_LOG_DIR)/abstract.log 2>&1 || (tail -20 $(ECO_LOG_DIR)/abstract.log; exit 1)
	grep -v set_driving_cell $(ECO_HANDOFF)/heze_demod_func.sdc > $(ECO_FINAL)/model.sdc
	@for corner in ss ff; do \
	  lib=$(SLOW_LIB); [ $$corner = ff ] && lib=$(FAST_LIB); \
	  $(ECO_STAGE) MODEL_CORNER=$$corner MODEL_LIB=$$lib $(PNR_RUN) flow/liberty.tcl \
	    > $(ECO_LOG_DIR)/liberty_$$corner.log 2>&1 || { tail -20 $(ECO_LOG_DIR)/liberty_$$corner.log; exit 1; }; \
	done
	ls $(ECO_HANDOFF)

# ============================================================================
# Scan and equivalence of the changed layout
# ============================================================================

ECO_NETLIST := $(DFT_DIR)/eco_final/$(DESIGN_TOP).v

$(ECO_NETLIST): $(ECO_FLOW_DIR)/final.odb scripts/write_netlist.tcl
	@mkdir -p $(DFT_DIR)/logs
	NETLIST_DB=$< NETLIST_FILE=$@ PNR_THREADS=4 $(PNR_RUN) scripts/write_netlist.tcl \
	    > $(DFT_DIR)/logs/netlist_eco_final.log 2>&1 || (tail -20 $(DFT_DIR)/logs/netlist_eco_final.log; exit 1)

# Every chain of the changed netlist, by the chain list that the change wrote
eco-scan: $(ECO_NETLIST)
	SIMULATOR="$(SIM_NETLIST)" tests/scan/run.sh $(ECO_NETLIST) $(ECO_FLOW_DIR)/scan_chains.txt

# The base's synthesized netlist with the same cone edits as the layout. It
# must agree with the patched synthesis at every end point, which the cone
# comparison shows as exit 3.
ECO_EDITED_DIR     := $(ECO_FLOW_DIR)/synth_edits
ECO_EDITED_NETLIST := $(ECO_EDITED_DIR)/$(DESIGN_TOP).v

eco-synth-edits: $(ECO_SYNTH_NETLIST)
	@mkdir -p $(ECO_EDITED_DIR)
	python3 eco/cone_changes.py $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(SLOW_LIB) --macro-liberty $(SRAM_LIB) \
	    --layout $(SYNTH_NETLIST) --report $(ECO_EDITED_DIR)/cone_changes.txt --edits $(ECO_EDITED_DIR)/edits.txt
	python3 eco/apply_edits.py $(SYNTH_NETLIST) $(ECO_EDITED_DIR)/edits.txt $(ECO_EDITED_NETLIST) $(SLOW_LIB) \
	    --macro-liberty $(SRAM_LIB)
	@status=0; python3 eco/cone_changes.py $(ECO_EDITED_NETLIST) $(ECO_SYNTH_NETLIST) $(SLOW_LIB) \
	    --macro-liberty $(SRAM_LIB) --layout $(ECO_EDITED_NETLIST) --report $(ECO_EDITED_DIR)/against_patched.txt \
	    --edits $(ECO_EDITED_DIR)/against_patched_edits.txt > $(ECO_EDITED_DIR)/against_patched.log 2>&1 || status=$$?; \
	  [ $$status -eq 3 ] || { cat $(ECO_EDITED_DIR)/against_patched.log; \
	    echo "eco-synth-edits: the edited netlist differs from the patched synthesis"; exit 1; }
	@echo "eco-synth-edits: the edited netlist agrees with the patched synthesis at every end point"

# The routed netlist against the patched RTL, through the edited netlist.
# The first job is guided by the stages of both synthesis runs.
ECO_PROOF = SYNTH_NETLIST=$(ECO_EDITED_NETLIST) SYNTH_STAGES="$(SYNTH_DIR)/stages $(ECO_SYNTH_DIR)/stages" \
	RTL_FILES="$(addprefix $(ECO_SYNTH_DIR)/src/,$(RTL_FILES))" $(EQUIVALENCE_RUN)

eco-equivalence: $(ECO_NETLIST)
	@test -s $(ECO_EDITED_NETLIST) || { echo "eco-equivalence: run make eco-synth-edits first"; exit 1; }
	$(ECO_PROOF) $(ECO_NETLIST) $(EQUIVALENCE_DIR)/eco_final

# A stop_register bit that takes its neighbour's data in the routed netlist.
# Only exit 1 passes.
ECO_FAULT_NETLIST := $(EQUIVALENCE_DIR)/eco_fault_netlist/$(DESIGN_TOP).v

eco-equivalence-fault: $(ECO_NETLIST)
	@test -s $(ECO_EDITED_NETLIST) || { echo "eco-equivalence-fault: run make eco-synth-edits first"; exit 1; }
	mkdir -p $(dir $(ECO_FAULT_NETLIST))
	python3 scripts/plant_netlist_fault.py $(ECO_NETLIST) $(ECO_FAULT_NETLIST) \
	    'u_apb_regs.stop_register[0]' 'u_apb_regs.stop_register[1]'
	status=0; $(ECO_PROOF) $(ECO_FAULT_NETLIST) $(EQUIVALENCE_DIR)/eco_fault || status=$$?; \
	[ $$status -eq 1 ] || { echo "eco-equivalence-fault: exit $$status, where 1 was expected"; exit 1; }

# The hand-off views of the change, read back as the base's are
eco-handoff-read: eco-handoff
	scripts/read_handoff.sh $(ECO_HANDOFF) $(ECO_LOG_DIR)/final_timing.log $(ECO_FLOW_DIR)/handoff_read 2>&1 \
	    | tee $(ECO_FLOW_DIR)/handoff_read.log; exit $${PIPESTATUS[0]}

# Router, antenna and slack figures of the changed layout
eco-route-check:
	tests/check_route.py $(ECO_FLOW_DIR)

# The whole change on the routed database, from the base's final stage
eco-flow: final
	$(MAKE) eco-layout
	$(MAKE) eco-final
