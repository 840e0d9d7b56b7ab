# ============================================================================
# docs.mk
# Document build check
# ============================================================================

PYTHON ?= python3

docs:
	$(PYTHON) scripts/check_docs.py --doc doc --out $(BUILD)/doc

CHECKS += docs

.PHONY: docs
