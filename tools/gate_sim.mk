# ============================================================================
# gate_sim.mk : Poppy runs of the gate-level testbenches
# ============================================================================

# Four states from X, specify blocks off, one simulation thread so that a
# run repeats exactly
GATE_SIM           := poppy sim
GATE_SIM_FLAGS     := -nospecify --threads 1 --build-threads 4 --seed 1
GATE_SIM_TIMEOUT_S ?= 1800

# gate_sim_run DIR, NAME, TOP, WORDS: log, exit code and wall time of one run.
# Exit 1 is the testbench's own failure and is judged by mk/gate.mk; any
# other code (a crash, the time-out) stops the make.
define gate_sim_run
	start=$$(date +%s.%N); \
	timeout $(GATE_SIM_TIMEOUT_S) $(GATE_SIM) $(GATE_SIM_FLAGS) -I$(1) -f $(1)/sources.f tb/gate/$(3).sv \
	    --top $(3) $(4) > $(1)/$(2).run 2>&1; \
	code=$$?; \
	awk "BEGIN { printf \"%.1f\n\", $$(date +%s.%N) - $$start }" > $(1)/$(2).seconds; \
	echo $$code > $(1)/$(2).rc; \
	if [ $$code -gt 1 ]; then tail -20 $(1)/$(2).run; echo "$(GATE_SIM) ended with $$code: $(1)/$(2).run"; exit 1; fi; \
	mv $(1)/$(2).run $(1)/$(2).log
endef

%/scan_shift.log: %/sources.f %/scan_chains.svh tb/gate/scan_shift_tb.sv
	@$(call gate_sim_run,$*,scan_shift,scan_shift_tb,)

# One run for each reset order, each from X
%/reset_x.log: %/sources.f tb/gate/reset_x_tb.sv
	@for order in $(GATE_RESET_ORDERS); do \
	    $(call gate_sim_run,$*,reset_x_$$order,reset_x_tb,+order=$$order) || exit 1; \
	done
	@cat $(foreach order,$(GATE_RESET_ORDERS),$*/reset_x_$(order).log) > $@
