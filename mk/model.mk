# ============================================================================
# model.mk : Murphi models and reference model of the row
# ============================================================================

MODEL_DIR    := $(BUILD)/model
MODEL_PYTHON ?= python3

.PHONY: model model-murphi model-ref model-ref-plant model-ref-short model-rates model-cases

# Every Murphi run and planted fault, 4 threads and 300 s each
model-murphi:
	$(MODEL_PYTHON) model/run_models.py --build $(MODEL_DIR) \
	    --threads 4 --seconds 300

model-ref:
	$(MODEL_PYTHON) model/xbar_ref.py check

# The same check on a planted bad input must fail
model-ref-plant:
	! $(MODEL_PYTHON) model/xbar_ref.py check --plant hold

# The guard without its credit term must fail the partner checks
model-ref-short:
	! $(MODEL_PYTHON) model/xbar_ref.py check --guard-short ignore

model-rates:
	$(MODEL_PYTHON) model/xbar_ref.py rates > tests/cases/model_rates.txt

# One thread gives the shortest counterexample of each case
MODEL_CASES := pipeline_fault1 pipeline_fault2 pipeline_fault3 pipeline_fault4 \
               pipeline_fault5 pipeline_fault6 messages_early messages_fault1 \
               messages_fault2 messages_fault3

model-cases:
	$(MODEL_PYTHON) model/run_models.py --build $(MODEL_DIR) --threads 1 \
	    --only $(MODEL_CASES) --cases tests/cases/model_counterexamples.txt

# Every part runs even when an earlier one fails
model:
	@status=0; \
	$(MAKE) --no-print-directory model-murphi || status=1; \
	$(MAKE) --no-print-directory model-ref || status=1; \
	$(MAKE) --no-print-directory model-ref-plant || status=1; \
	$(MAKE) --no-print-directory model-ref-short || status=1; \
	exit $$status
