# ----------------------------------------------------------------------------
# trial.mk  Routed timing trial of dsp_clk at 110 MHz
# ----------------------------------------------------------------------------

# Any routed flow folder can be timed, for example a release build kept elsewhere
TRIAL_FLOW_DIR     ?= build/flow
TRIAL_DIR          ?= build/trial_110
TRIAL_DSP_PERIOD   ?= 9.091
TRIAL_CHECK_PERIOD := 10.000
TRIAL_RUNS         := func_ss func_ff scan_shift_ss scan_shift_ff

# The flow's own dsp_clk slack, which the trial must give again at the
# period of the hand-off constraints
TRIAL_CHECK_REPORT ?= $(TRIAL_FLOW_DIR)/reports/final_func_ss_setup_ends.rpt

# Sessions run one after another, so that the trial keeps to 4 threads
TRIAL_SESSION = TRIAL_MODE=$$mode TRIAL_CORNER=$$corner TRIAL_DSP_PERIOD=$$period TRIAL_OUT=$$out \
                TRIAL_THREADS=4 TRIAL_FLOW_DIR=$(TRIAL_FLOW_DIR) TRIAL_LIB=$$lib \
                TRIAL_SRAM_LIB=$(TRIAL_FLOW_DIR)/views/$(notdir $(SRAM_KIT_LIB)) \
                    $(EXPORT_RUN) flow/trial_clock.tcl

.PHONY: trial-110 trial-110-check

trial-110:
	rm -rf $(TRIAL_DIR)
	mkdir -p $(TRIAL_DIR)
	md5sum $(TRIAL_FLOW_DIR)/final/heze_demod.def $(TRIAL_FLOW_DIR)/final/heze_demod.odb \
	    $(TRIAL_FLOW_DIR)/handoff/heze_demod_*.spef $(TRIAL_FLOW_DIR)/handoff/heze_demod_*.sdc > $(TRIAL_DIR)/inputs.md5
	@for run in $(foreach run,$(TRIAL_RUNS),$(run):$(TRIAL_DSP_PERIOD):$(run)) \
	            func_ss:$(TRIAL_CHECK_PERIOD):check_$(TRIAL_CHECK_PERIOD); do \
	  IFS=: read name period folder <<< "$$run"; \
	  mode=$${name%_*}; corner=$${name##*_}; out=$(TRIAL_DIR)/$$folder; \
	  lib=$(SLOW_LIB); if [ $$corner = ff ]; then lib=$(FAST_LIB); fi; \
	  mkdir -p $$out; echo "trial-110: $$mode $$corner at dsp_clk $$period ns"; \
	  $(TRIAL_SESSION) > $$out/session.log 2>&1 || { tail -20 $$out/session.log; exit 1; }; \
	  grep -h '^trial: ' $$out/session.log >> $(TRIAL_DIR)/trial.log; \
	done
	$(MAKE) --no-print-directory trial-110-check
	cat $(TRIAL_DIR)/trial.log

# The flow report gives two decimals and the trial three, so equal slacks
# differ by at most 0.0055 ns
trial-110-check:
	@flow_slack=$$(awk '/^max_delay\/setup group/ { found = ($$NF == "dsp_clk"); next } \
	    found && /\((MET|VIOLATED)\)$$/ && (least == "" || $$(NF - 1) < least) { least = $$(NF - 1) } \
	    END { print least }' $(TRIAL_CHECK_REPORT)); \
	trial_slack=$$(awk '$$1 == "dsp_clk" { print $$2; exit }' $(TRIAL_DIR)/check_$(TRIAL_CHECK_PERIOD)/trial_slack.rpt); \
	if [ -z "$$flow_slack" ] || [ -z "$$trial_slack" ]; then \
	  echo "trial-110-check: FAIL, no dsp_clk slack in $(TRIAL_CHECK_REPORT) or the trial at $(TRIAL_CHECK_PERIOD) ns"; exit 1; fi; \
	if awk -v flow=$$flow_slack -v trial=$$trial_slack 'BEGIN { d = flow - trial; exit !(d <= 0.0055 && d >= -0.0055) }'; then \
	  echo "trial-110-check: PASS, dsp_clk setup at $(TRIAL_CHECK_PERIOD) ns $$trial_slack, flow report $$flow_slack" \
	    | tee -a $(TRIAL_DIR)/trial.log; \
	else \
	  echo "trial-110-check: FAIL, dsp_clk setup at $(TRIAL_CHECK_PERIOD) ns $$trial_slack, flow report $$flow_slack"; exit 1; fi
