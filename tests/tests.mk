# ----------------------------------------------------------------------------
# tests.mk  Test and CI targets
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG     := signoff/heze_demod.toml
SIGNOFF_CONFIG_110 := signoff/heze_demod_110.toml

.PHONY: ci test ci-units-verilator ci-units-fourstate ci-acceptance ci-acceptance-fault \
        ci-xcheck ci-bench ci-bench-110 ci-bench-repairs ci-bench-fault ci-flow ci-route-check ci-clock-check ci-floorplan-check \
        ci-early ci-constraints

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

# Every seeded fault of the FIFOs, the clock controller and the stop state
# must make the acceptance test fail
ACCEPTANCE_FAULTS := fifo_clear ack_at_once clear_at_pin clear_at_synchronized_pin hold_without_pin \
                     presetn_clears_stop stop_ack_on_presetn pins_on_presetn stop_write_on_alive

ci-acceptance-fault:
	@mkdir -p build/ci
	@status=0; for fault in $(ACCEPTANCE_FAULTS); do \
	  if tests/stop_restart/run.sh --patch tests/faults/$$fault.patch 1 > build/ci/fault_$$fault.log 2>&1; \
	  then echo "$$fault: passes, not caught"; status=1; \
	  else echo "$$fault: caught, $$(grep -c '^ERROR' build/ci/fault_$$fault.log) errors shown"; fi; \
	done; exit $$status

# Runs of the top-level bench beyond the twelve that sign-off allows, one for
# each functional repair at the ports
BENCH_REPAIRS := "+test=dec_cuts +seed=1" \
                 "+test=acquire +seed=1" "+test=relock +seed=1" "+test=cma_lengths +seed=1" \
                 "+test=step_range +seed=1" "+test=step_range_110 +seed=1 +period_ns=9.091" \
                 "+test=carrier_step +seed=1" "+test=carrier_false_header +seed=1" \
                 "+test=carrier_switch +seed=1" "+test=carrier_alias +seed=1"

ci-bench-repairs:
	tests/run_bench.sh $(BENCH_REPAIRS)

# The surviving sign-off mutants must make the bench's stops run fail
BENCH_FAULTS := mutant06_dsp_ack_wait mutant27_adc_ack_sync

ci-bench-fault:
	@status=0; for fault in $(BENCH_FAULTS); do \
	  if tests/run_bench.sh --patch tests/faults/$$fault.patch "+test=stops +seed=1"; \
	  then echo "$$fault: passes, not caught"; status=1; else echo "$$fault: caught"; fi; \
	done; exit $$status

# The second run powers on without the four-pin overlap, which is not
# allowed, and passes only if the stop state reads unknown
ci-xcheck:
	@mkdir -p build/ci; status=0; \
	  tools/simulate.sh tests/xcheck/xcheck.f xcheck_tb 1 > build/ci/xcheck.sim.log 2>&1 || status=1; \
	  tail -n 20 build/ci/xcheck.sim.log; \
	  grep -q '^XCHECK PASS' build/ci/xcheck.sim.log || status=1; \
	  tools/simulate.sh tests/xcheck/xcheck.f xcheck_tb 1 +without_overlap > build/ci/xcheck_without_overlap.log 2>&1 \
	    || status=1; \
	  tail -n 3 build/ci/xcheck_without_overlap.log; \
	  grep -q '^XCHECK WITHOUT OVERLAP PASS' build/ci/xcheck_without_overlap.log || status=1; exit $$status

# ============================================================================
# Sign-off groups run on every landing
# ============================================================================

# The group runs beside the flow in CI (tests/ci.sh), so its jobs and the
# layout tool's threads together fill the machine's 15 cores
CI_BENCH_JOBS ?= 7

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_BENCH_JOBS) --out build/signoff/ci_bench

# The 110 MHz grade reads the same sources, so coverage and mutants run once
ci-bench-110:
	signoff run $(SIGNOFF_CONFIG_110) --only lock,design,bench -j 8 --out build/signoff/ci_bench_110

ci-early: $(FLOW_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.def --out build/signoff/ci_early
	signoff run $(SIGNOFF_CONFIG_110) --early $(FLOW_DIR)/place.def --out build/signoff/ci_early_110

ci-constraints:
	$(MAKE) --no-print-directory constraints-check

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
# Whole sign-off, outside CI
# ============================================================================

.PHONY: signoff

# The command's whole run of each grade, then the project's own checks of what it does not measure.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

# Both grades judge the one build, each in a run of its own.
signoff: final handoff
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out build/signoff/heze_demod; \
	  status=$$?; \
	  signoff run $(SIGNOFF_CONFIG_110) -j 8 $(SIGNOFF_FLAGS) --out build/signoff/heze_demod_110 || status=1; \
	  tests/ci.sh acceptance acceptance-fault xcheck bench-repairs bench-fault route-check clock-check floorplan-check \
	    scan-sim equivalence equivalence-fault || status=1; \
	  exit $$status
