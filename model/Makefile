# ============================================================================
# Makefile
# Builds the reference model library, driver and tests
# ============================================================================

BUILD    ?= ../build/model
CXX      ?= g++
CC       ?= gcc
OPT      ?= -O2
FPFLAGS  := -ffp-contract=off -fno-fast-math
CXXFLAGS := -std=c++17 $(OPT) $(FPFLAGS) -Wall -Wextra -Iinclude -I../firmware/dsp
CFLAGS   := -std=c99 $(OPT) $(FPFLAGS) -Wall -Wextra -I../firmware/dsp

LIB_CPP  := $(wildcard src/*.cpp)
LIB_C    := $(wildcard ../firmware/dsp/*.c)
LIB_OBJ  := $(patsubst src/%.cpp,$(BUILD)/obj/%.o,$(LIB_CPP)) \
            $(patsubst ../firmware/dsp/%.c,$(BUILD)/obj/fw_%.o,$(LIB_C))
TESTS    := $(patsubst tests/%.cpp,$(BUILD)/tests/%,$(wildcard tests/*.cpp))
TOOLS    := $(patsubst cli/%.cpp,$(BUILD)/bin/%,$(wildcard cli/*.cpp))
HEADERS  := $(wildcard include/flagtail/*.hpp) $(wildcard ../firmware/dsp/*.h)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

all: $(BUILD)/libflagtail.a $(TESTS) $(TOOLS)

$(BUILD)/obj/%.o: src/%.cpp $(HEADERS)
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(BUILD)/obj/fw_%.o: ../firmware/dsp/%.c $(HEADERS)
	@mkdir -p $(dir $@)
	$(CC) $(CFLAGS) -c $< -o $@

$(BUILD)/libflagtail.a: $(LIB_OBJ)
	@mkdir -p $(dir $@)
	rm -f $@
	ar rcs $@ $^

$(BUILD)/tests/%: tests/%.cpp $(BUILD)/libflagtail.a $(HEADERS)
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) $< $(BUILD)/libflagtail.a -o $@

$(BUILD)/bin/%: cli/%.cpp $(BUILD)/libflagtail.a $(HEADERS)
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) $< $(BUILD)/libflagtail.a -o $@

# Each test prints its own checks and exits non-zero on a miss
test: all
	@pass=0; fail=0; \
	for t in $(TESTS); do \
	    if $$t; then pass=$$((pass+1)); else fail=$$((fail+1)); echo "FAILED: $$t"; fi; \
	done; \
	echo "model tests: $$pass passed, $$fail failed"; \
	test $$fail -eq 0 && test $$pass -gt 0

.PHONY: all test
