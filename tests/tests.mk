# ----------------------------------------------------------------------------
# tests.mk  Test and CI targets
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG     := signoff/heze_demod.toml
ECO_SIGNOFF_CONFIG := signoff/heze_demod_eco.toml

.PHONY: ci test ci-units-verilator ci-units-fourstate ci-acceptance ci-acceptance-fault \
        ci-xcheck ci-bench ci-bench-fault ci-flow ci-route-check ci-clock-check ci-floorplan-check ci-early

# The README's test command
test ci:
	tests/ci.sh

# ============================================================================
# Simulation
# ============================================================================

ci-units-verilator:
	tests/run_units.sh verilator

ci-units-fourstate:
	tests/run_units.sh fourstate

ci-acceptance:
	tests/stop_restart/run.sh 1 2 3

# Every seeded fault of the FIFOs and the clock controller must make the
# acceptance test fail
ACCEPTANCE_FAULTS := fifo_clear ack_at_once clear_at_pin clear_at_synchronized_pin hold_without_pin

ci-acceptance-fault:
	@mkdir -p build/ci
	@status=0; for fault in $(ACCEPTANCE_FAULTS); do \
	  if tests/stop_restart/run.sh --patch tests/faults/$$fault.patch 1 > build/ci/fault_$$fault.log 2>&1; \
	  then echo "$$fault: passes, not caught"; status=1; \
	  else echo "$$fault: caught, $$(grep -c '^ERROR' build/ci/fault_$$fault.log) errors shown"; fi; \
	done; exit $$status

# The surviving sign-off mutants must make the bench's stops run fail
BENCH_FAULTS := mutant06_dsp_ack_wait mutant27_adc_ack_sync

ci-bench-fault:
	@status=0; for fault in $(BENCH_FAULTS); do \
	  if tests/run_bench.sh --patch tests/faults/$$fault.patch "+test=stops +seed=1"; \
	  then echo "$$fault: passes, not caught"; status=1; else echo "$$fault: caught"; fi; \
	done; exit $$status

ci-xcheck:
	mkdir -p build/ci; tools/simulate.sh tests/xcheck/xcheck.f xcheck_tb 1 > build/ci/xcheck.sim.log 2>&1; \
	  status=$$?; tail -n 20 build/ci/xcheck.sim.log; exit $$status

# ============================================================================
# Sign-off groups run on every landing
# ============================================================================

# The group runs beside the flow in CI (tests/ci.sh), so its jobs and the
# layout tool's threads together fill the machine's 15 cores
CI_BENCH_JOBS ?= 7

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_BENCH_JOBS) --out build/signoff/ci_bench

ci-early: $(FLOW_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.def --out build/signoff/ci_early

# ============================================================================
# Flow
# ============================================================================

ci-flow:
	$(MAKE) final

ci-route-check: ci-flow
	tests/check_route.py $(FLOW_DIR)

ci-clock-check:
	$(MAKE) check_clocks || tests/pending_listed.sh check_clocks

ci-floorplan-check:
	$(MAKE) check

# ============================================================================
# Routed netlist: scan chains and equivalence with the RTL
# ============================================================================

.PHONY: ci-scan-sim ci-equivalence ci-equivalence-fault

ci-scan-sim:
	$(MAKE) scan-sim NETLIST_STAGE=final

# Each of the proof's two jobs gets this budget
CI_EQUIVALENCE_WALL_S ?= 1200

ci-equivalence:
	$(MAKE) equivalence NETLIST_STAGE=final EQUIVALENCE_WALL_S=$(CI_EQUIVALENCE_WALL_S)

ci-equivalence-fault:
	$(MAKE) equivalence-fault NETLIST_STAGE=final EQUIVALENCE_WALL_S=$(CI_EQUIVALENCE_WALL_S)

# ============================================================================
# Release 1.3 change on the routed database
# ============================================================================

.PHONY: ci-eco-flow ci-eco-route-check ci-eco-equivalence ci-eco-bench ci-eco-tests ci-eco-scan \
        ci-eco-equivalence-fault ci-eco-changes-fault

ci-eco-flow:
	$(MAKE) eco-flow

ci-eco-route-check:
	$(MAKE) eco-route-check

# The edited synthesized netlist, then both jobs of the proof
ci-eco-equivalence:
	$(MAKE) eco-synth-edits
	$(MAKE) eco-equivalence EQUIVALENCE_WALL_S=$(CI_EQUIVALENCE_WALL_S)

ci-eco-bench:
	$(MAKE) eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench -j $(CI_ECO_BENCH_JOBS) --out build/signoff/ci_eco_bench

CI_ECO_BENCH_JOBS ?= 4

ci-eco-tests:
	$(MAKE) eco-tests

ci-eco-scan:
	$(MAKE) eco-scan

ci-eco-equivalence-fault:
	$(MAKE) eco-synth-edits
	$(MAKE) eco-equivalence-fault EQUIVALENCE_WALL_S=$(CI_EQUIVALENCE_WALL_S)

ci-eco-changes-fault:
	$(MAKE) eco-changes-fault

# ============================================================================
# Whole sign-off, outside CI
# ============================================================================

.PHONY: signoff

# The command's whole run, then the project's own checks of what it does not measure.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: final handoff
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out build/signoff/heze_demod; \
	  status=$$?; \
	  tests/ci.sh acceptance xcheck route-check clock-check floorplan-check scan-sim equivalence \
	    equivalence-fault || status=1; \
	  $(MAKE) signoff-eco || status=1; \
	  exit $$status

# Release 1.3: the change on the routed database, then its own configuration
# and the change's own scripts
.PHONY: signoff-eco
signoff-eco: final handoff
	$(MAKE) eco-flow
	$(MAKE) eco-handoff eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out build/signoff/heze_demod_eco; \
	  status=$$?; \
	  tests/ci.sh eco-tests eco-route-check eco-scan eco-equivalence eco-equivalence-fault eco-changes-fault \
	    || status=1; \
	  exit $$status
