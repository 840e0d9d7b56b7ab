# ============================================================================
# core.mk
# Control core: firmware, instruction tests, solver run, timing
# ============================================================================

CORE_BUILD    := $(BUILD)/core
CORE_RTL      := $(addprefix rtl/core/,core_memory.sv core_multiplier.sv core_divider.sv \
                   core_cpu.sv core_registers.sv control_core.sv)

# Debian packages of the cross compiler and its C library
CORE_PACKAGES := gcc-riscv64-unknown-elf picolibc-riscv64-unknown-elf

core-packages:
	apt-get install -y -qq --no-install-recommends $(CORE_PACKAGES)

.PHONY: core-packages

# ----------------------------------------------------------------------------
# Cross compiler
# ----------------------------------------------------------------------------

RISCV         := riscv64-unknown-elf-
CORE_ARCH     := -march=rv32im -mabi=ilp32
CORE_LINK     := firmware/runtime/control_core.ld

# Soft double from libgcc, no contraction, so the core and the host round alike
CORE_CFLAGS   := $(CORE_ARCH) -std=c99 -O2 -ffp-contract=off -fno-fast-math -Wall -Wextra \
                 -ffunction-sections -fdata-sections --specs=picolibc.specs \
                 -Ifirmware/dsp -Ifirmware/runtime -Ifirmware/adaptation
CORE_LDFLAGS  := $(CORE_ARCH) --specs=picolibc.specs -nostartfiles -T$(CORE_LINK) \
                 -Wl,--gc-sections -Wl,--no-warn-rwx-segments

$(CORE_BUILD)/isa/%.elf: tests/unit/core/isa/%.S tests/unit/core/isa/checks.h $(CORE_LINK)
	@mkdir -p $(dir $@)
	$(RISCV)gcc -march=rv32im_zicsr_zifencei -mabi=ilp32 -nostdlib -nostartfiles -T$(CORE_LINK) \
	    -Itests/unit/core/isa $< -o $@

$(CORE_BUILD)/%.bin: $(CORE_BUILD)/%.elf
	$(RISCV)objcopy -O binary $< $@

# ----------------------------------------------------------------------------
# Firmware
# ----------------------------------------------------------------------------

CORE_DSP      := $(wildcard firmware/dsp/*.c)
CORE_FIRMWARE := firmware/runtime/start.S $(CORE_DSP) $(wildcard firmware/adaptation/*.c)
CORE_HEADERS  := $(wildcard firmware/dsp/*.h firmware/adaptation/*.h firmware/runtime/*.h)

$(CORE_BUILD)/firmware/adaptation.elf: $(CORE_FIRMWARE) $(CORE_HEADERS) $(CORE_LINK)
	@mkdir -p $(dir $@)
	$(RISCV)gcc $(CORE_CFLAGS) $(CORE_LDFLAGS) $(CORE_FIRMWARE) -lm -Wl,-Map=$(@:.elf=.map) -o $@
	$(RISCV)size $@

core-firmware: $(CORE_BUILD)/firmware/adaptation.bin

.PHONY: core-firmware

# ----------------------------------------------------------------------------
# Verilator testbench
# ----------------------------------------------------------------------------

core-lint: $(CORE_RTL)
	verilator --lint-only -Wall --top-module control_core $(CORE_RTL)

$(CORE_BUILD)/tb/Vcontrol_core: $(CORE_RTL) tests/unit/core/tb_core.cpp
	@mkdir -p $(dir $@)
	verilator --cc --exe --build -j 2 -Wall -O2 --top-module control_core \
	    --Mdir $(CORE_BUILD)/tb $(CORE_RTL) $(abspath tests/unit/core/tb_core.cpp) \
	    -CFLAGS "-O1 -std=c++17" > $(CORE_BUILD)/tb/build.log

CORE_ISA      := $(basename $(notdir $(wildcard tests/unit/core/isa/*.S)))
CORE_ISA_BINS := $(addprefix $(CORE_BUILD)/isa/,$(addsuffix .bin,$(CORE_ISA)))

# Every program alone, then reset and hold in mid-program, then no stalls
core-isa: core-lint $(CORE_BUILD)/tb/Vcontrol_core $(CORE_ISA_BINS)
	@tests/unit/core/run_isa.sh $(CORE_BUILD)/tb/Vcontrol_core $(CORE_BUILD)/isa $(CORE_ISA)

CHECKS += core-isa

.PHONY: core-lint core-isa
