# ------------------------------------------------------------------------------
# tests.mk
# Testbench cases, their check and the bench runs
# ------------------------------------------------------------------------------

CASES_DIR       := tests/cases
CASES_FRESH_DIR := $(BENCH_DIR)/cases
BENCH_RUNS      := workload hazards pools phases config outcomes reset random_start counters \
                   scan_capture

# ==============================================================================
# Cases
# ==============================================================================

.PHONY: cases cases-check
cases:
	python3 tests/gen_cases.py --out $(CASES_DIR)

# The committed cases must equal what the model gives now
cases-check:
	python3 model/price_index_model.py
	rm -rf $(CASES_FRESH_DIR)
	python3 tests/gen_cases.py --quiet --out $(CASES_FRESH_DIR)
	diff -r -q $(CASES_DIR) $(CASES_FRESH_DIR)
	@echo "cases match the reference model"

# ==============================================================================
# Bench
# ==============================================================================

.PHONY: bench
bench: $(addprefix bench-run-,$(BENCH_RUNS))

# ==============================================================================
# Proofs of the surviving mutants
# ==============================================================================

include tests/formal/formal.mk
