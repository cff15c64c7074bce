# ============================================================================
# eco_bench.mk : ECO 1 reference model, COLLISIONS reads and bench faults
# ============================================================================

ECO_MODEL          ?= $(ECO_SRC)/model/xbar_ref.py
ECO_READS          := tests/cases/eco_collisions.txt
ECO_READS_BAD      := tests/cases/eco_collisions_bad.txt
ECO_BENCH_LOGS     := $(ECO_BUILD)/bench/adaptive.log $(ECO_BUILD)/bench/apb.log
ECO_BAD_DIR        := $(ECO_BUILD)/bench_bad
ECO_BAD_CASES      := $(wildcard tests/cases/eco_bad_*.sed)
ECO_BAD_SECONDS    := 300
ECO_PYTHON         ?= python3

.PHONY: eco-model eco-model-bad eco-reads eco-reads-bad eco-bench-bad

# ----------------------------------------------------------------------------
# Reference model of the patched sources
# ----------------------------------------------------------------------------
# The model's table of COLLISIONS reads against a case table, headers and
# comments aside
eco_model_reads = mkdir -p $(ECO_BUILD) \
    && $(ECO_PYTHON) $(ECO_MODEL) collisions > $(ECO_BUILD)/collisions_model.txt \
    && grep -v '^\#' $(1) | diff -u - $(ECO_BUILD)/collisions_model.txt

eco-model: $(ECO_SRC)/stamp
	@$(ECO_PYTHON) $(ECO_MODEL) check
	@$(call eco_model_reads,$(ECO_READS))
	@echo "eco: the model's COLLISIONS reads equal $(ECO_READS)"

# A model whose COLLISIONS write wraps below 0 must fail its check, and its
# table must differ from a case table with one read wrong
eco-model-bad: $(ECO_SRC)/stamp
	@mkdir -p $(ECO_BUILD)
	@! $(ECO_PYTHON) $(ECO_MODEL) check --plant wrap > $(ECO_BUILD)/model_wrap.txt \
	    || { cat $(ECO_BUILD)/model_wrap.txt; echo "eco: the model passed with a wrapping write"; exit 1; }
	@grep FAIL $(ECO_BUILD)/model_wrap.txt
	@! ( $(call eco_model_reads,$(ECO_READS_BAD)) ) > $(ECO_BUILD)/collisions_bad.diff 2>&1 \
	    || { echo "eco: the model's reads equal $(ECO_READS_BAD)"; exit 1; }
	@grep '^[-+][a-z]' $(ECO_BUILD)/collisions_bad.diff
	@echo "eco: both bad inputs rejected"

# ----------------------------------------------------------------------------
# Bench reads against the case table
# ----------------------------------------------------------------------------
# Every 'collisions' line of the last eco-bench logs, in order, against the
# run, step and rev2 columns of a case table
eco_bench_reads = for log in $(ECO_BENCH_LOGS); do \
        test -s $$log || { echo "eco: $$log is missing, run make eco-bench first"; exit 1; }; \
    done \
    && awk '$$1 == "collisions" { print $$2, $$3, toupper($$4) }' $(ECO_BENCH_LOGS) \
        > $(ECO_BUILD)/collisions_bench.txt \
    && grep -v '^\#' $(1) | awk 'NR > 1 { print $$1, $$2, $$(NF - 1) }' > $(ECO_BUILD)/collisions_case.txt \
    && diff -u $(ECO_BUILD)/collisions_case.txt $(ECO_BUILD)/collisions_bench.txt

eco-reads:
	@$(call eco_bench_reads,$(ECO_READS))
	@echo "eco: the bench's COLLISIONS reads equal $(ECO_READS)"

eco-reads-bad:
	@! ( $(call eco_bench_reads,$(ECO_READS_BAD)) ) > $(ECO_BUILD)/collisions_bench_bad.diff 2>&1 \
	    || { echo "eco: the bench's reads equal $(ECO_READS_BAD)"; exit 1; }
	@grep '^[-+][a-z]' $(ECO_BUILD)/collisions_bench_bad.diff
	@echo "eco: the bad case table rejected"

# ----------------------------------------------------------------------------
# Bench runs on the patched RTL with planted faults
# ----------------------------------------------------------------------------
# Each case is a sed script on one file of the patched copy, with the header
# of the release's bench cases: the file, the run with any plusargs, and the
# text of the BENCH FAIL line that must reject the fault.
eco-bench-bad: $(ECO_SRC)/stamp
	@test -n "$(ECO_BAD_CASES)" || { echo "no eco_bad cases in tests/cases"; exit 1; }
	@missed=0; \
	for case in $(ECO_BAD_CASES); do \
	    name=$$(basename $$case .sed); \
	    dir=$(abspath $(ECO_BAD_DIR))/$$name; \
	    file=$$(sed -n 's/^# file: *//p' $$case); \
	    run=$$(sed -n 's/^# run: *//p' $$case); \
	    plusargs=$$(sed -n 's/^# plusargs: *//p' $$case); \
	    expect=$$(sed -n 's/^# expect: *//p' $$case); \
	    if [ -z "$$file" ] || [ -z "$$run" ] || [ -z "$$expect" ]; then \
	        echo "$$name: header lacks file, run or expect"; missed=$$((missed + 1)); continue; \
	    fi; \
	    rm -rf $$dir; mkdir -p $$dir; \
	    sources=""; \
	    for source in $(BENCH_RTL); do \
	        if [ "$$source" = "$$file" ]; then \
	            sed -f $$case $(ECO_SRC)/$$source > $$dir/$$(basename $$source); \
	            source=$$dir/$$(basename $$source); \
	        fi; \
	        sources="$$sources $$source"; \
	    done; \
	    if [ ! -f $$dir/$$(basename $$file) ]; then \
	        echo "$$name: $$file is not a bench source"; missed=$$((missed + 1)); continue; \
	    fi; \
	    if cmp -s $(ECO_SRC)/$$file $$dir/$$(basename $$file); then \
	        echo "$$name: the script changed nothing in $$file"; missed=$$((missed + 1)); continue; \
	    fi; \
	    if ! ( cd $(ECO_SRC) && verilator $(BENCH_VFLAGS) -Mdir $$dir/obj -o xbar_row_tb $$sources \
	            $(BENCH_MODELS) $(BENCH_TB) $(BENCH_CELLS) ) > $$dir/build.log 2>&1; then \
	        tail -20 $$dir/build.log; echo "$$name: build failed"; missed=$$((missed + 1)); continue; \
	    fi; \
	    ( cd $(ECO_SRC) && timeout $(ECO_BAD_SECONDS) $$dir/obj/xbar_row_tb +test=$$run $$plusargs \
	        +period_ns=$(BENCH_PERIOD) ) > $$dir/$$run.log 2>&1; \
	    status=$$?; \
	    first=$$(grep -m1 '^BENCH FAIL cycle' $$dir/$$run.log); \
	    if [ $$status -eq 124 ]; then \
	        echo "$$name: run $$run timed out"; missed=$$((missed + 1)); \
	    elif ! grep -q '^BENCH FAIL [0-9]* errors' $$dir/$$run.log; then \
	        echo "$$name: run $$run did not fail"; missed=$$((missed + 1)); \
	    elif ! grep '^BENCH FAIL cycle' $$dir/$$run.log | grep -qF "$$expect"; then \
	        echo "$$name: run $$run failed, but not with '$$expect': $$first"; missed=$$((missed + 1)); \
	    else \
	        echo "$$name: rejected by run $$run: $$(grep '^BENCH FAIL cycle' $$dir/$$run.log | grep -m1 -F "$$expect")"; \
	    fi; \
	done; \
	echo "$$missed of $(words $(ECO_BAD_CASES)) cases not rejected"; \
	[ $$missed -eq 0 ]
