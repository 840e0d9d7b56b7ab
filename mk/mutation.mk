# ============================================================================
# mutation.mk
# Planted faults that the checks must catch
# ============================================================================

PYTHON ?= python3

mutants: refmodel
	$(PYTHON) scripts/mutate.py run --build $(BUILD)/mutants --jobs 4 --reuse $(BUILD)/model

CHECKS += mutants

.PHONY: mutants
