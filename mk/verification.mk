# ============================================================================
# verification.mk
# Top-level testbench, its models and their checks
# ============================================================================

TB_DIR      := tests/top
TB_BUILD    := $(BUILD)/tb_top
TB_CXX      ?= g++
TB_CXXFLAGS := -std=c++17 -O2 -ffp-contract=off -fno-fast-math -Wall -Wextra

# ----------------------------------------------------------------------------
# Harness library, shared by the self-test and the Verilator bench
# ----------------------------------------------------------------------------

TB_HARNESS     := bench clock_tree dac_model frames rgmii scoreboard
TB_HARNESS_OBJ := $(patsubst %,$(TB_BUILD)/obj/%.o,$(TB_HARNESS))
TB_HEADERS     := $(wildcard $(TB_DIR)/*.hpp)

$(TB_BUILD)/obj/%.o: $(TB_DIR)/%.cpp $(TB_HEADERS)
	@mkdir -p $(dir $@)
	$(TB_CXX) $(TB_CXXFLAGS) -c $< -o $@

$(TB_BUILD)/bfm_selftest: $(TB_BUILD)/obj/bfm_selftest.o $(TB_HARNESS_OBJ)
	$(TB_CXX) $^ -o $@

# Models run against each other, with one bad input per checker
tb-bfm: $(TB_BUILD)/bfm_selftest
	$<

CHECKS += tb-bfm

.PHONY: tb-bfm
