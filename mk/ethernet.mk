# ============================================================================
# ethernet.mk
# Ethernet subsystem and carrier FIFO checks
# ============================================================================

ETHERNET_BUILD   := $(BUILD)/ethernet
ETHERNET_SUPPORT ?= rtl
ETHERNET_RTL     := $(ETHERNET_SUPPORT)/common/cdc_sync.sv \
                    $(ETHERNET_SUPPORT)/common/cdc_handshake.sv \
                    $(ETHERNET_SUPPORT)/common/cdc_fifo.sv \
                    $(ETHERNET_SUPPORT)/io/ddr_in.sv \
                    $(ETHERNET_SUPPORT)/io/ddr_out.sv \
                    rtl/ethernet/ethernet_pkg.sv \
                    $(filter-out %_pkg.sv,$(sort $(wildcard rtl/ethernet/*.sv))) \
                    rtl/fifo/carrier_fifo.sv
ETHERNET_MODEL   := model/src/frames.cpp model/src/carrier_fifo.cpp
ETHERNET_BENCH   := tests/unit/ethernet/ethernet_testbench.cpp

# ----------------------------------------------------------------------------
# Unit testbench
# ----------------------------------------------------------------------------

$(ETHERNET_BUILD)/bench/Vethernet_subsystem: $(ETHERNET_RTL) $(ETHERNET_BENCH) $(ETHERNET_MODEL) \
        $(wildcard model/include/flagtail/*.hpp)
	@mkdir -p $(ETHERNET_BUILD)/bench
	verilator --cc --exe --build -j 2 -Wall --top-module ethernet_subsystem \
	    --Mdir $(ETHERNET_BUILD)/bench -o Vethernet_subsystem \
	    -CFLAGS "-std=c++17 -O1 -ffp-contract=off -I$(ROOT)/model/include" \
	    $(ETHERNET_RTL) $(abspath $(ETHERNET_BENCH) $(ETHERNET_MODEL)) > $(ETHERNET_BUILD)/bench/build.log 2>&1 \
	    || (tail -40 $(ETHERNET_BUILD)/bench/build.log; exit 1)

ethernet-unit: $(ETHERNET_BUILD)/bench/Vethernet_subsystem
	$< $(ETHERNET_UNIT_ARGS) | tee $(ETHERNET_BUILD)/unit.log

ethernet-lint:
	verilator --lint-only -Wall --top-module ethernet_subsystem $(ETHERNET_RTL)

CHECKS += ethernet-lint ethernet-unit

.PHONY: ethernet-unit ethernet-lint
