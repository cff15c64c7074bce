# ============================================================================
# collisions.mk : COLLISIONS reads of the model and the testbench
# ============================================================================

COLLISIONS_DIR      := $(BUILD)/collisions
COLLISIONS_MODEL    := model/xbar_ref.py
COLLISIONS_READS    := tests/cases/collisions_reads.txt
COLLISIONS_BAD      := tests/cases/collisions_reads_bad.txt
COLLISIONS_LOGS     := $(BENCH_DIR)/adaptive.log $(BENCH_DIR)/apb.log
COLLISIONS_PYTHON   ?= python3

.PHONY: collisions-model collisions-model-bad collisions-reads collisions-reads-bad collisions-ci

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------
# The model's table of COLLISIONS reads against a case table, headers and
# comments aside
collisions_model_reads = mkdir -p $(COLLISIONS_DIR) \
    && $(COLLISIONS_PYTHON) $(COLLISIONS_MODEL) collisions > $(COLLISIONS_DIR)/model.txt \
    && grep -v '^\#' $(1) | diff -u - $(COLLISIONS_DIR)/model.txt

collisions-model:
	@$(COLLISIONS_PYTHON) $(COLLISIONS_MODEL) check
	@$(call collisions_model_reads,$(COLLISIONS_READS))
	@echo "collisions: the model's reads equal $(COLLISIONS_READS)"

# A model whose COLLISIONS write wraps below 0 must fail its check, and its
# table must differ from a case table with one read wrong.
collisions-model-bad:
	@mkdir -p $(COLLISIONS_DIR)
	@! $(COLLISIONS_PYTHON) $(COLLISIONS_MODEL) check --plant wrap > $(COLLISIONS_DIR)/model_wrap.txt \
	    || { cat $(COLLISIONS_DIR)/model_wrap.txt; echo "collisions: the model passed with a wrapping write"; exit 1; }
	@grep FAIL $(COLLISIONS_DIR)/model_wrap.txt
	@! ( $(call collisions_model_reads,$(COLLISIONS_BAD)) ) > $(COLLISIONS_DIR)/model_bad.diff 2>&1 \
	    || { echo "collisions: the model's reads equal $(COLLISIONS_BAD)"; exit 1; }
	@grep '^[-+][a-z]' $(COLLISIONS_DIR)/model_bad.diff
	@echo "collisions: both bad inputs rejected"

# ----------------------------------------------------------------------------
# Testbench reads
# ----------------------------------------------------------------------------
# Every 'collisions' line of the last bench logs, in order, against the run,
# step and rev2 columns of a case table
collisions_bench_reads = for log in $(COLLISIONS_LOGS); do \
        test -s $$log || { echo "collisions: $$log is missing, run make bench first"; exit 1; }; \
    done \
    && mkdir -p $(COLLISIONS_DIR) \
    && awk '$$1 == "collisions" { print $$2, $$3, toupper($$4) }' $(COLLISIONS_LOGS) > $(COLLISIONS_DIR)/bench.txt \
    && grep -v '^\#' $(1) | awk 'NR > 1 { print $$1, $$2, $$(NF - 1) }' > $(COLLISIONS_DIR)/case.txt \
    && diff -u $(COLLISIONS_DIR)/case.txt $(COLLISIONS_DIR)/bench.txt

collisions-reads:
	@$(call collisions_bench_reads,$(COLLISIONS_READS))
	@echo "collisions: the bench's reads equal $(COLLISIONS_READS)"

collisions-reads-bad:
	@! ( $(call collisions_bench_reads,$(COLLISIONS_BAD)) ) > $(COLLISIONS_DIR)/bench_bad.diff 2>&1 \
	    || { echo "collisions: the bench's reads equal $(COLLISIONS_BAD)"; exit 1; }
	@grep '^[-+][a-z]' $(COLLISIONS_DIR)/bench_bad.diff
	@echo "collisions: the bad case table rejected"

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
# The model and the bench's reads against the case table, and the ECO
# scripts on their bad inputs
collisions-ci:
	@$(MAKE) --no-print-directory collisions-model collisions-model-bad eco-checks-bad
	@$(MAKE) --no-print-directory bench
	@$(MAKE) --no-print-directory collisions-reads collisions-reads-bad
