# ============================================================================
# bench.mk : build and run the row testbench in Verilator
# ============================================================================

BENCH_DIR    := $(BUILD)/bench
BENCH_PERIOD := 1.111

# The specification's budget for all runs together, in seconds
BENCH_SECONDS ?= 40
BENCH_TESTS  := full saturate partial idle adaptive lengths refill fairness \
                reset_core reset_apb apb resets

# Packages first, so that every importer finds them
BENCH_RTL_ALL := $(wildcard rtl/common/*.sv) $(wildcard rtl/tile/*.sv) $(wildcard rtl/top/*.sv)
BENCH_RTL     ?= $(filter %_pkg.sv,$(BENCH_RTL_ALL)) $(filter-out %_pkg.sv,$(BENCH_RTL_ALL))
BENCH_MODELS  := tb/models/sram_monitor_pkg.sv tb/models/fakeregfile_128x64.sv
BENCH_TB      := tb/xbar_tb_pkg.sv tb/apb_master.sv tb/xbar_row_tb.sv
BENCH_HEADERS := $(wildcard tb/*.svh)
BENCH_CELLS   := tb/models/bench_cells.sv
BENCH_BIN     := $(BENCH_DIR)/obj/xbar_row_tb

# Split output and -O1, as sign-off builds its bench: the default -Os build
# took about 8 minutes and its runs about 40% longer
BENCH_VFLAGS := --binary --timing -j 4 --threads 1 --timescale 1ns/1ps \
                --top-module xbar_row_tb -Irtl/common -Itb \
                --output-groups 4 --output-split-cfuncs 1000 \
                -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
                -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY

# A changed file list rebuilds the bench as a changed file does
BENCH_SOURCES := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) $(BENCH_CELLS)
BENCH_LIST    := $(BENCH_DIR)/sources.txt
$(shell mkdir -p $(BENCH_DIR); echo '$(BENCH_SOURCES)' | cmp -s - $(BENCH_LIST) || echo '$(BENCH_SOURCES)' > $(BENCH_LIST))

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) $(BENCH_HEADERS) $(BENCH_LIST)
	@mkdir -p $(BENCH_DIR)
	verilator $(BENCH_VFLAGS) -Mdir $(BENCH_DIR)/obj -o xbar_row_tb \
	    $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	    || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# One run: its log, its wall time, and a verdict from the last line
define bench_run
	start=$$(date +%s.%N); \
	$(BENCH_BIN) +test=$(1) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$(1).log 2>&1; \
	end=$$(date +%s.%N); \
	last=$$(grep -v '^- ' $(BENCH_DIR)/$(1).log | tail -1); \
	seconds=$$(awk "BEGIN { print $$end - $$start }"); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$(1).log; then \
	    verdict=PASS; else verdict=FAIL; fi; \
	printf '%-11s %s %6.2f s  %s\n' $(1) $$verdict $$seconds \
	    "$$(grep '^FIGURE' $(BENCH_DIR)/$(1).log | grep -v sram_ | cut -d' ' -f2- | tr '\n' ' ')" \
	    | tee -a $(BENCH_DIR)/summary.txt; \
	[ $$verdict = PASS ]
endef

.PHONY: bench bench-one bench-build
bench-build: $(BENCH_BIN)

bench: $(BENCH_BIN)
	@rm -f $(BENCH_DIR)/summary.txt
	@failed=0; \
	for name in $(BENCH_TESTS); do \
	    ( $(call bench_run,$$name) ) || failed=$$((failed + 1)); \
	done; \
	awk -v budget=$(BENCH_SECONDS) '{ total += $$3 } END { printf "all runs %.2f s (budget %d s)\n", total, budget; \
	    if (total >= budget) { print "FAIL: the runs took longer than their budget together"; exit 1 } }' \
	    $(BENCH_DIR)/summary.txt || failed=$$((failed + 1)); \
	echo "$$failed failed"; \
	[ $$failed -eq 0 ]

bench-one: $(BENCH_BIN)
	@test -n "$(TEST)" || { echo "bench-one needs TEST=name"; exit 1; }
	@$(call bench_run,$(TEST))
