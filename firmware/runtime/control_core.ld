/* ============================================================================
 * control_core.ld
 * Memory layout of the control core firmware
 * ============================================================================ */

OUTPUT_ARCH(riscv)
ENTRY(_start)

MEMORY
{
    imem (rx)  : ORIGIN = 0x00000000, LENGTH = 16K
    dmem (rw)  : ORIGIN = 0x00010000, LENGTH = 32K
}

STACK_SIZE = 4K;

SECTIONS
{
    .text : {
        KEEP(*(.text.start))
        *(.text .text.*)
    } > imem

    .rodata : {
        *(.rodata .rodata.* .srodata .srodata.*)
        . = ALIGN(4);
    } > imem

    .data : {
        __data_start = .;
        *(.data .data.* .sdata .sdata.*)
        . = ALIGN(4);
        __data_end = .;
    } > dmem AT > imem
    __data_load = LOADADDR(.data);

    .bss (NOLOAD) : {
        __bss_start = .;
        *(.bss .bss.* .sbss .sbss.* COMMON)
        . = ALIGN(4);
        __bss_end = .;
    } > dmem

    .stack (NOLOAD) : {
        . = ALIGN(16);
        . += STACK_SIZE;
        __stack_top = .;
    } > dmem

    __global_pointer$ = __data_start + 0x800;

    /DISCARD/ : { *(.comment) *(.riscv.attributes) *(.eh_frame*) }
}
