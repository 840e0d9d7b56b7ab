# ============================================================================
# lint.mk
# Verilator lint of all RTL
# ============================================================================

LINT_FLAGS   = --lint-only -Wall --timing -Wno-MULTITOP

# Simulation build first, then the synthesis build with the vendor cells.
# The cell library of the installed Yosys is read in place, never copied.
lint: $(CELLS_BLACKBOX)
	verilator $(LINT_FLAGS) -DFLAGTAIL_SIM $(RTL_PACKAGES) $(RTL_SOURCES)
	verilator $(LINT_FLAGS) -DSYNTHESIS flow/lint_cells.vlt \
	    -v $(YOSYS_SHARE)/ecp5/cells_bb.v -v $(CELLS_BLACKBOX) $(RTL_PACKAGES) $(RTL_SOURCES)
	@echo "lint: $(words $(RTL_PACKAGES) $(RTL_SOURCES)) files clean in both builds"

CHECKS += lint

.PHONY: lint
