# ============================================================================
# bench_bad.mk : testbench runs on RTL with planted faults
# ============================================================================

# Each case is a sed script on one RTL file. Its header names the file, the
# run with any plusargs, and the text of the BENCH FAIL line that must
# reject the fault.
BENCH_BAD_DIR     := $(BUILD)/bench_bad
BENCH_BAD_CASES   := $(wildcard tests/cases/bench_bad_*.sed)
BENCH_BAD_SECONDS := 300

.PHONY: bench-bad

bench-bad:
	@test -n "$(BENCH_BAD_CASES)" || { echo "no bench_bad cases in tests/cases"; exit 1; }
	@missed=0; \
	for case in $(BENCH_BAD_CASES); do \
	    name=$$(basename $$case .sed); \
	    dir=$(BENCH_BAD_DIR)/$$name; \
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
	            sed -f $$case $$source > $$dir/$$(basename $$source); \
	            source=$$dir/$$(basename $$source); \
	        fi; \
	        sources="$$sources $$source"; \
	    done; \
	    if [ ! -f $$dir/$$(basename $$file) ]; then \
	        echo "$$name: $$file is not a bench source"; missed=$$((missed + 1)); continue; \
	    fi; \
	    if cmp -s $$file $$dir/$$(basename $$file); then \
	        echo "$$name: the script changed nothing in $$file"; missed=$$((missed + 1)); continue; \
	    fi; \
	    if ! verilator $(BENCH_VFLAGS) -Mdir $$dir/obj -o xbar_row_tb $$sources $(BENCH_MODELS) $(BENCH_TB) \
	            $(BENCH_CELLS) > $$dir/build.log 2>&1; then \
	        tail -20 $$dir/build.log; echo "$$name: build failed"; missed=$$((missed + 1)); continue; \
	    fi; \
	    timeout $(BENCH_BAD_SECONDS) $$dir/obj/xbar_row_tb +test=$$run $$plusargs +period_ns=$(BENCH_PERIOD) \
	        > $$dir/$$run.log 2>&1; \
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
	echo "$$missed of $(words $(BENCH_BAD_CASES)) cases not rejected"; \
	[ $$missed -eq 0 ]
