.. ============================================================================
.. control_core.rst
.. RV32IM control core, its memories and firmware
.. ============================================================================

Control core
============

The control core is an RV32IM processor written for this design. It runs at
50 MHz in ``clk_ctl`` with 64 KB of instruction memory and 32 KB of data
memory in block RAM, and reaches every register of the design as master 0 of
the register bus. Its firmware runs the adaptation block of the shared C
source in ``firmware/dsp`` with IEEE double arithmetic in software. The core
runs in machine mode only and takes no interrupts. The wrapper
``control_core`` holds the processor, both memories and the core control
block.

Pipeline
--------

The processor has the four stages below. Every stage takes one cycle unless
it is stalled.

==========  ==================================================================
Stage       Work
==========  ==================================================================
Fetch       next PC to the instruction memory address
Decode      instruction from the block RAM, register read with bypass from
            write-back, jumps and backward branches recognized
Execute     operands forwarded from write-back, ALU, branch check, memory
            address, multiplier and divider, bus transfer
Write-back  load data aligned and extended, register file written
==========  ==================================================================

Backward branches and ``JAL`` are recognized in decode from their opcode
and redirect the fetch in the next cycle, which discards the one instruction
fetched in between. Forward branches are predicted not taken. A wrong
prediction and every ``JALR`` are found in execute and redirect the fetch in
the next cycle, which discards two instructions. Neither the block RAM
output nor the branch compare reaches the instruction memory address in the
same cycle, which is what lets the core close at 67 MHz. The cost of each instruction class is given below
in cycles of ``clk_ctl``.

============================================  ======================================
Instruction                                   Cycles
============================================  ======================================
ALU, ``LUI``, ``AUIPC``, counter read, store  1
``JAL``, backward branch taken                2
Forward branch taken, backward not taken      3
``JALR``                                      3
Load from block RAM                           1, plus 2 if the next instruction
                                              uses the loaded register, or 1 if
                                              the one after it does
``MUL``, ``MULH``, ``MULHSU``, ``MULHU``      2
``DIV``, ``DIVU``, ``REM``, ``REMU``          35
Local register access                         2
Load or store on the register bus             2 plus the cycles from the request
                                              being taken to its response, so 5 on
                                              the register bus of this design
============================================  ======================================

A value loaded from block RAM is aligned in write-back and held in a
register for one more cycle, and only that register feeds the operands. An
instruction that uses it waits in execute until it is there. Every other
result is forwarded from write-back without a wait. The forwarding selects
and the waits are decided in decode and held in flip-flops.

The multiplier forms the 64-bit product of two 33-bit operands, sign- or
zero-extended as the instruction requires, from four 17 by 17 signed products
in MULT18X18D blocks. Each operand is split into a signed upper part of 17
bits and an unsigned lower part of 16 bits. The products are registered at
the multiplier outputs in the first cycle and summed in the second. The divider is a radix-2
restoring divider of 32 steps on magnitudes, with the signs applied after.

Instruction set
---------------

Every RV32I and RV32M instruction is implemented. The table below lists the
behaviour that the unprivileged specification leaves to the implementation,
or that this core restricts.

=======================================  ====================================================
Case                                     Behaviour
=======================================  ====================================================
Division by zero                         quotient all ones, remainder the dividend
``DIV`` of -2^31 by -1                   quotient -2^31, remainder 0
``FENCE``, ``FENCE.I``                   no operation
``CSRRS`` and ``CSRRC`` with ``rs1`` 0,  read ``cycle``, ``time`` (equal to ``cycle``),
``CSRRSI`` and ``CSRRCI`` with 0         ``instret`` and their upper halves
Any other CSR access                     illegal instruction
``ECALL``, ``EBREAK``                    halt
Illegal instruction                      halt
Misaligned load or store                 halt
Jump or taken branch to a target with    halt on the jump or branch
bit 1 set
Access outside the memory map            halt
Byte or half access to the bus window    halt
or to the local registers
Load or store whose address differs      halt
from its base register in bit 31
=======================================  ====================================================

The bus window and the local registers are told from the memories by bit 31
of the base register, before the address is added, to keep the adder out of
the stall logic. An offset that carries the address across bit 31 is
therefore refused with a halt. Code that reaches a region through a pointer
into that region does not form such an address.

``cycle`` counts every cycle since the core left reset, and ``instret``
every instruction that completed. A halt stops the core on the instruction
that caused it, which has no effect. The halt cause and the PC of that
instruction are shown in the core control block. Only ``reset_ctl`` or the
``hold`` bit restarts the core, from address 0.

A store into the instruction memory is seen by the fetch of any later word.
A fetch of the word written in the same cycle returns an undefined value,
which can only happen to code that rewrites the instruction after the next
one.

Memory map
----------

The core sees the address map below. Every region answers loads and stores
of 32 bits, and the two memories also of 8 and 16 bits.

===============================  ========  =========================================
Address                          Size      Region
===============================  ========  =========================================
``0x0000_0000``                  64 KB     instruction memory, reset address 0
``0x0001_0000``                  32 KB     data memory
``0x8000_0000`` + bus address    16 MB     register bus window, words only
``0xF000_0000``                  8 bytes   local registers, words only
===============================  ========  =========================================

The local registers are listed below.

===============  =================  ======  =====  =========================================
Address          Name               Access  Reset  Contents
===============  =================  ======  =====  =========================================
``0xF000_0000``  ``bus_error``      RW1C    0      bit 0 set by an error response
``0xF000_0004``  ``error_address``  R       0      core address of the first failed access
                                                   since bit 0 was cleared
===============  =================  ======  =====  =========================================

Register bus master
-------------------

A load or store in the bus window becomes one request on the master port of
the interface description, with bits 23:0 of the core address as the
request address. The request is registered in the first execute cycle and
offered from the next, so the port is driven from flip-flops, with
``request_valid`` also cleared while the core is held. The core
keeps one request outstanding, as the bus requires, and the pipeline waits
in execute until the response arrives.

An error response completes the access. A load returns zero, a store changes
nothing, and ``bus_error`` is set. Firmware reads ``bus_error`` after a
group of accesses rather than after each one. The replay firmware reads it
once at its end and reports a failed replay if it is set.

Core control block
------------------

The core control block is a slave of the register bus at base
``0x050000``. It answers every request in the cycle after it is taken and
takes none while ``reset_ctl`` is asserted. Its registers are listed below.
An address not listed, or a write to a read-only register, responds with an
error and changes nothing.

============  =================  ======  =====  ==============================================
Address       Name               Access  Reset  Contents
============  =================  ======  =====  ==============================================
0x050000      ``control``        RW      0      bit 0 ``hold``, 1 holds the core in reset
0x050004      ``status``         R       0      bit 0 held, bit 1 halted, bit 2
                                                ``bus_error``, bits 11:8 halt cause
0x050008      ``halt_pc``        R       0      PC of the instruction that halted the core,
                                                or the address fetched for a fetch outside
                                                the instruction memory
0x05000C      ``error_address``  R       0      copy of the local ``error_address``
0x050010      ``imem_address``   RW      0      byte address of the next loader access,
                                                bits 15:2
0x050014      ``imem_data``      RW      \-     instruction memory word at
                                                ``imem_address``, which then steps by 4
============  =================  ======  =====  ==============================================

The adaptation registers from ``0x050018`` to ``0x05003C`` are given in the
interface description, section "Control core block". The loop writes its
state registers as master 0, and a write to them by master 1 responds with
an error. ``adapt_control`` drives nothing in hardware and is read by the
loop. Bits 2:0 of ``loop_status`` leave the block as ``guard`` and go to the
register bus, which refuses the host writes that the interface description
lists and returns a one-cycle ``guard_refused`` pulse for each, counted in
``loop_status``. ``guard`` is 0 while the core is held or halted, because a
core that does not run cannot release what it holds.

The halt causes are coded as follows.

=====  =============================================================
Cause  Event
=====  =============================================================
0      none
1      ``EBREAK``, which is also the end of ``main``
2      ``ECALL``
3      illegal instruction
4      jump or taken branch to a target with bit 1 set
5      misaligned load or store
6      fetch outside the instruction memory, load or store outside
       the memory map, byte or half access to the bus window or the
       local registers, or an offset that carries the address across
       bit 31
=====  =============================================================

Both memories are zero after configuration, so a core without firmware
halts at once on the illegal word at address 0, with cause 3.
``imem_data`` accepts an access only while ``hold`` is 1, and responds with
an error otherwise. A firmware image is loaded over Ethernet by writing
``hold`` to 1, ``imem_address`` to 0, every word of the image to
``imem_data`` in order, and ``hold`` to 0. The core then starts from address
0. The words can be read back the same way while ``hold`` is 1.

Resets
------

``reset_ctl`` resets the processor, the core control block and the bus
master port together with the register bus, and clears ``hold``. Both
memories keep their contents, so the core restarts the loaded firmware from
address 0 when ``reset_ctl`` is released, and the start-up code sets up the
data memory again. A request on the master port that was not yet answered is
dropped, as the register bus drops it in the same reset. A store in flight
when the reset asserts may or may not land, so memory written shortly before
the reset cannot be trusted without a check. The recorded state of the loop
(section "Resume after a reset") lies outside every area that the start-up
code sets up.

``hold`` resets only the processor. The master port offers no request while
the core is held. The core can set its own ``hold``, after which only an
access by the Ethernet bridge or ``reset_ctl`` restarts it.

Firmware
--------

The firmware is built from committed sources by ``make core-firmware`` with
Debian's ``gcc-riscv64-unknown-elf`` and ``picolibc-riscv64-unknown-elf``,
for ``rv32im`` and the ``ilp32`` ABI at ``-O3``. Double arithmetic is the
soft float of libgcc, with ``-ffp-contract=off`` and without fast-math, the
same restrictions as the host build of the model. The start-up code sets the
stack and global pointers, copies initialized data from the instruction
memory, clears the zeroed data and calls ``main``. ``main`` returns to an
``EBREAK``, which halts the core with cause 1.

The double multiply of libgcc takes 237 cycles on the core, and the solve
makes more multiplications than any other operation. The firmware therefore
links ``firmware/runtime/double_multiply.c`` with ``--wrap=__muldf3``. It
forms the product of two normal numbers with a normal result from four 32 by
32 products and rounds it to nearest, ties to even, in 111 cycles. Every
other case (zero, subnormal, infinity, NaN, overflow and underflow) goes to
the libgcc routine, so every product is the correctly rounded IEEE product.
Addition (111 cycles), division (528 cycles), square root and the
conversions are those of libgcc.

The linker script places code and constants in the instruction memory and
the working data in the data memory, with the stack at its top. Tables that
are built once at start-up, the address ROM and the entry magnitudes, are
placed in the instruction memory, because the data memory is full. The
sizes of the replay firmware are listed below.

==============================  ============  ===================================
Item                            Bytes         Memory
==============================  ============  ===================================
Code and constants              25,344        instruction
Address ROM and magnitudes      3,072         instruction
Correlator sums                 3,720         data
Solver matrix                   6,400         data
Table of one bank               8,208         data
Power table                     5,120         data
Adaptation state and others     816           data
Address cache                   768           data
Stack, deepest call chain       about 3,000   data
==============================  ============  ===================================

The adaptation block of ``firmware/dsp`` keeps its matrix, its table and its
power table in memory, which makes 24.3 KB of static data, and the firmware
adds 768 bytes. That does not fit in 16 KB of data memory, so the data
memory is 32 KB.

The production loop of both paths with the alignment on the core needed
51,656 bytes of code and 532 of constants, against 25,124 and 420 for the
loop of one path without it, and the resume after a reset adds 3,204 bytes
of code. The alignment fits and their soft double
arithmetic take about 13 KB, and even at ``-Os`` the whole image needed
37 KB. The instruction memory is therefore 64 KB, which takes 32 DP16KD, so
the core uses 48 DP16KD against the 16 of the resource estimate. The sizes
of the loop are listed below.

==============================  ============  ===================================
Item                            Bytes         Memory
==============================  ============  ===================================
Code and constants              55,392        instruction
Address ROM and magnitudes      3,072         instruction
Table of the check words        1,024         instruction
Recorded state, ``.resume``     3,624         instruction, from ``0xF000``
Block and alignment area        17,048        data
Solver matrix                   6,400         data
State of both paths             1,728         data
State before the block          760           data
Address cache and others        792           data
Stack, the rest                 6,032         data
==============================  ============  ===================================

The block and the alignment never run together, so the correlator sums, the
table of one bank and the power table share one area with the alignment's
working set, and the power table is built again after each alignment. The
loop keeps no copy of a table. The last good table stays in its bank, and a
rollback is a swap. Reading a table back from the bank was not chosen,
because the solve needs the coefficients of the active bank, which the table
does not give back exactly. Each path keeps its coefficients of both banks,
its alignment and its counts (856 bytes).

The data memory has about 2 KB left above the 4 KB kept for the stack, so
the recorded state of both paths (section "Resume after a reset") is placed
in the top 4 KB of the instruction memory, from ``0xF000``, as the section
``.resume``. The loop image, with the tables built behind the code, ends at
``0xE868``, and the linker refuses an image that reaches the section. The
image loader writes only the words of the image, and the start-up code does
not touch the section, so it keeps its contents through ``reset_ctl``,
``hold`` and the load of an image. It is zero after configuration.

Adaptation block
----------------

The replay firmware ``firmware/adaptation/main.c`` reads one adaptation
block from the register bus window, runs ``dsp_adaptation_block`` on it and
writes the action, the table and the state after the block back through the
bus. It then runs the solve, the table expansion and the peak check alone on
the same inputs and times each step with ``cycle``. The capture of the
predistorter input is read by the peak check directly through the bus
window, as it will be from the capture buffers, because 32 KB of samples do
not fit in the data memory.

The predistorter address of a sample is taken from a ROM that the firmware
builds at start-up with ``lut_rom_entry``, because each call of
``lut_address`` takes an integer square root. The ROM gives the same entry
as ``lut_address`` for every input, which the case generator checks over the
whole capture. The last 64 results are kept by sample value, because a peak
check may ask for one sample once per tap.

The step times of block 2 of the closed loop are listed below, from
``runs/core-loop``, at three taps and at four. The block and its table
write must finish within 5 million cycles, or 100 ms.

===================================  ============  ============
Step                                 3 taps        4 taps
===================================  ============  ============
Adaptation block, whole              1,550,847     2,685,468
Solve alone                          942,103       1,956,664
Table expansion alone                82,772        108,798
Peak check alone                     513,060       608,133
Table write over the bus             13,301        17,692
Block and table write                1,564,148     2,703,160
Start-up tables, once after reset    4,666,370     4,666,370
===================================  ============  ============

The block and its table write take 31.3 ms at three taps and 54.1 ms at
four.

The case file carries every setting of ``dsp_adaptation_settings``, with
``confirm_ceiling`` between ``confirm_margin`` and ``confirm_floor``.
``dump_block`` compares the settings read back from the case with the
model's, because a setting that the block does not reach would not show in
the result.

Adaptation loop
---------------

The production firmware ``firmware/adaptation/loop.c`` linearizes both
transmit paths with no host action after the core is released. ``make
core-firmware`` builds it as ``loop.bin`` from the same start-up code,
shared C and address ROM as the replay. At start it builds the address ROM,
writes its own ``event_control`` to 1 so that its capture starts and swaps
are applied as soon as possible, reads the tap count from the ``size``
register of the capture block and the sample epoch, and sets the
coefficients of both banks of each path to the identity. It then visits the
two paths in turn, one adaptation block per visit, for as long as it runs.
The host starts, stops and watches each path through the adaptation
registers of the interface description, section "Control core block".

After ``reset_ctl`` or the release of ``hold`` the loop resumes each path
from its recorded state where that state is confirmed, as given in section
"Resume after a reset", and starts the others from the identity at their
first visit.

A visit of a running path takes the steps below. Every step that finds the
path stopped, the observation lost or a wait run out ends the visit, and the
next visit starts again from the top.

==================  ==================================================================
Step                Action
==================  ==================================================================
Claim               the observation and the table pair of the path are marked held in
                    ``loop_status``
Observation         the observation must be valid, with no slip or restart recorded,
                    the sample domain out of reset and the same sample epoch
Identity            on the first visit of a path without recorded state, and after a
                    host swap of a stopped path, the identity table is written to the
                    inactive bank, swapped in and confirmed
Refinement          once, when the path has decided 4 blocks and is aligned, the fine
                    delay and the image are fitted again, as ``ClosedLoop::refine``
Alignment           when the path has no valid alignment, the steps of
                    ``ClosedLoop::align``
Selection           the nine registers of the observation block are written for the
                    path and read back, and when the coupler shows the other path it
                    is switched and ``settle_time`` strobes are waited out
Block               the captures, sums, decision and bank commands below
==================  ==================================================================

The block runs the steps below. The registers are those of the interface
description.

==================  =========================================  ===================================
Step                Registers                                  Action
==================  =========================================  ===================================
Captures            ``capture_start``, ``status``,             eight captures, the first with bit 1
                    ``captures``                               set to clear the sums, each started
                                                               once the sums of the one before are
                                                               complete
Sums                ``size``, sums, ``error_energy``,          Gram and cross sums, energies and
                    ``power``, ``peak_entry``                  peak entry into ``dsp_statistics``
Window              ``window``                                 u selected and read back
Decision            ``status`` bit 5, sample window            ``dsp_adaptation_block``, whose peak
                                                               check reads u through the window
Confirm             ``bank_control`` = 2, ``bank_status``      when the block confirmed the pending
                                                               bank, then a wait for the mirror
Table write         gain-table window                          I then Q of every entry of every
                                                               tap, once ``bank_status`` shows the
                                                               window writable
Swap                ``bank_control`` = 1, ``bank_status``      new bank or rollback, then a wait
                                                               until the bank is active
Freeze              ``bank_freeze``                            set after a refused solve, cleared
                                                               before the next confirm or swap
State               ``adapt_state`` and the counts             written for the path
==================  =========================================  ===================================

The loop never addresses the pulse banks, so it sends no confirm to a pulse
pair. Every wait is bounded, at 1,250,000 cycles for a capture and its
correlation and 50,000 for a bank or register state. A block whose wait
runs out, or whose bus accesses see an error, is abandoned without a
command, and the next block starts with a clearing capture, after the
refused bit of the capture block has been cleared and read back clear. After a
refused or unfinished bank command the firmware takes the active bank, the
good bank and the pending state from ``bank_status``.

A capture start is staged, so a status read just after the write can still
show the sums of the capture before as complete. The loop therefore waits
first until the capture or the correlator runs or the sums read as
incomplete. Between the end of a capture and the registered correlator
start the status shows for a cycle or two neither capture nor correlation
and the earlier sums as complete, and a start in that gap is refused. The
loop reads ``captures``, which steps with the correlator start, before
``status``, and takes the sums as complete only when the count is that of
the capture just started.

Alignment on the core
~~~~~~~~~~~~~~~~~~~~~

The alignment runs the steps of section "Alignment and I/Q estimate" with
the shared C of ``firmware/dsp/alignment.c``, on captures that are started
with ``capture_start`` 0, so without correlation, and read through the
sample window. The window shows one buffer at a time and 64 KB of samples do
not fit in the data memory, so the loop works on pieces of the capture. The
integer sums do not depend on the order in which their terms are added, so
every estimate equals that of the model on the same capture.

=========================  ===============================================================
Step                       Method on the core
=========================  ===============================================================
Coarse lag, 1024 lags      y of samples 1024 to 4092 at the stride of 4 copied into the
                           data memory, u read through the window for every lag
Candidates                 y copied in pieces of 1024 samples, the three lags of each
                           candidate summed over each piece with u read through the window
Gain and image, delay      u and y of 1024 samples copied in turn (1026 for the delay,
                           for the central difference), then the shared sums over the piece
=========================  ===============================================================

Each capture must end with ``capture_invalid`` clear, and each register
write is read back before the next capture, which starts at least 320
strobes after the new settings are in use. A capture that is refused, runs
out of time or is invalid abandons the alignment, which starts again at the
next visit. A lag estimate whose squared correlation coefficient is at most
0.25 puts the path in the no-signal state. Its pair is then frozen on the
last good bank, with a pending bank swapped back, and the other path goes
on adapting. The next 32 visits of that path are skipped before the lag is
tried again, because each try takes a capture and the 1.5 s search, and
trying at every visit would leave the other path one block in 1.6 s.

Observation events
~~~~~~~~~~~~~~~~~~

A restart or slip of the crossing, a clock fault of the ADC and a reset of
either side of the crossing each set the slip bit of ``observation``, and a
sample reset also steps ``sample_epoch``. When the loop sees any of them, or
the observation not valid, it discards the alignment of both paths and rolls
its bank state back with ``dsp_adaptation_observation_lost``, because the
hardware freezes both pairs and swaps back their good banks. As soon as the
observation is valid again, it clears the slip bit, reads it back clear,
takes the bank state of both paths from ``bank_status``, and aligns each
path again at its next visit. The slip bit is cleared before the alignment
and checked again at its end, and an alignment during which it was set
again is discarded. Clearing it only after the alignment would hide a slip
that happened during it.

Refused banks and the held state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank refused by its confirmation has been on the air for one block. When
the observation of a path drifts, every new bank looks better in its own
block than in the next, so the loop would solve, swap and roll back without
end. The loop therefore counts the banks refused in a row on each path. The
third discards the alignment of the path, which is estimated again before
its next block. The sixth, three after the new alignment, holds the path. A
held path is frozen on its last good bank and solves no more blocks until
the host stops and starts it. A confirmed bank clears the count. Rollbacks
after an invalid block or a lost observation are not counted, because they
say nothing about the solve. ``ClosedLoop::run_block`` follows the same
rule.

Stop and start
~~~~~~~~~~~~~~

The loop reads ``adapt_control`` before every capture start, after each
decision and at each visit. A stopped path has its pending bank swapped
back, its freeze bit cleared and its table pair released to the host. When
neither path runs, the observation is released too. A stopped path keeps its
coefficients and counts and is aligned again when it is started. If
``bank_swap_count_low`` of the path has changed meanwhile, the host has
swapped its pair, and the loop starts the path from the identity.

Resume after a reset
~~~~~~~~~~~~~~~~~~~~

A reset of ``clk_ctl`` alone leaves the tables on the air. The gain tables
are block RAM, the bank commands are kept through ``reset_ctl`` (section
"Bank protocol") and the datapath runs on in ``clk_sample``. The loop
therefore keeps a record of each path from which it resumes after
``reset_ctl`` or the release of ``hold``, instead of starting from the
identity and throwing the good tables away. The record holds the
coefficients of both banks, because the solve needs those of the active bank
and the active bank cannot be read back.

Each path has two slots of 904 bytes in the section ``.resume``. The loop
writes the record at the end of every visit of a path that it has started,
into the older slot, with the next sequence number and a check word last. A
reset while a slot is written therefore leaves the other slot whole. The
loop writes a record only when ``bank_status`` shows no swap or mark
pending and the same active bank, good bank and confirmation as the state of
the path, so every record describes banks that the hardware has applied.
The fields are listed below.

====================  =====  ====================================================================
Field                 Words  Contents
====================  =====  ====================================================================
``magic``             1      layout of the record, ``0x52534D00`` plus its size in bytes
``sequence``          1      records written for the path, the newer slot is the higher
``path``, ``taps``    2      path and tap count of the loop that wrote it
``epoch``             1      ``sample_epoch`` when written
``swap_count``        2      ``bank_swap_count_low`` and ``_high`` when written
``table_check``       2      check of the words last written into each bank
``check``             1      check of every other word of the record
``context``           216    state of the path: ``dsp_adaptation`` with the coefficients of both
                             banks, the good residual, the highest peak entry and the counts, then
                             the flags and counts of the loop
====================  =====  ====================================================================

Both checks are the CRC-32 of IEEE 802.3, taken over the bytes in memory
order. The table check covers every I and Q word of every tap as the loop
writes it through the window. When the loop starts a path from the identity,
it reads the bank then left inactive back through the window and records its
check, so both table checks are known from the first record on.

At start the loop claims the tables of each path with a written slot, unless
the record shows the path stopped, so that the host can no longer write
them, and checks the record against the hardware in the steps below. The
path resumes only if every step holds.

#. One slot carries the magic word, its path, the tap count of the capture
   block and a correct check word. If both do, the newer one is taken.
#. ``bank_status`` settles, with no reload, swap or mark pending, within
   50,000 cycles.
#. Its active bank, good bank and confirmation equal the record.
#. ``bank_swap_count`` equals the record when ``sample_epoch`` is the
   recorded one. After a sample reset the count must be zero, because the
   reset clears it and a swap since would have set it.
#. The inactive bank, read back through the gain-table window, gives the
   recorded table check.

Step 5 reads the only bank that can be read. While a bank is pending, that
is the last good bank, to which a rollback returns, and the hardware refuses
every write to it. While the pair is confirmed, it is the bank that the next
block will write. The active bank is covered by steps 3 and 4, because the
hardware refuses every write to the active bank and no swap has changed it
since the record. The outcomes are given below.

==================================  ============================================================
Record                              Outcome
==================================  ============================================================
both slots all zero                 the path starts from the identity at its first visit, as
                                    after configuration
path stopped when recorded          the path keeps its state as a stopped path and follows
                                    section "Stop and start" when it runs
every step holds                    the state is restored, ``bank_freeze`` is written again if
                                    the record shows it set, the alignment is discarded and the
                                    path waits for the observation, then aligns; a held or
                                    no-signal path keeps that state
a step fails, or a slot is written  the path is held without state
but none is whole
==================================  ============================================================

A slot counts as written when any of its words is not zero, so a damaged
magic word is never taken for a first start. An image with another record
layout therefore finds both paths held without state, and the host stops
and starts each path after loading it.

A path held without state has its pending bank, if any, swapped back to the
last good bank, its ``bank_freeze`` set, and ``adapt_state`` shows state 6.
It solves no block until the host stops and starts it, which then starts it
from the identity. Holding was chosen over the identity because the identity
puts the amplifier's own distortion on the air, about -25 dB NMSE and at
least 15 dB more adjacent-channel leakage than the linearized path, while the
last good bank was measured and confirmed by the loop. A path whose
coefficients are unknown cannot be adapted from the bank on the air, so it
stays on that bank, as after a failed solve.

The resume sends no bank command to a path that it resumes. The only
command it can send is the rollback of an unconfirmed bank of a path held
without state, the same swap that the hardware makes when the observation is
lost. The datapath runs on through the reset, so every DAC word continues
on the banks in use. The transmit enables are registers of the system block
and are cleared by ``reset_ctl`` (section "Clocks and resets"), so the host
writes them again after the reset.

``reset_ctl`` clears the slip bit of ``observation``, so a slip or restart of
the crossing while the core was in reset cannot be seen. The loop therefore
discards the alignment of every path and aligns each path again before its
next block, with the target ratio of one once the path has decided a block.
In the production image that costs 5.3 s per path, 10.6 s for both, during
which the tables stay on their banks.

The record lags the hardware from the first bank command of a visit until
the record of that visit has been written. A reset in that span finds a
mismatch in step 3, 4 or 5 and holds the path, as ``loop_3_taps_reset_in_write``
shows. The span holds the confirm,
the table write, the swap, the published state and the record, about 28,000
cycles of a three-tap block of 2.71 million, or one reset in a hundred that
fall at random (``runs/ctl-reset-resume``). The check of a new table is
formed before its first command, to keep the span short.

The address ROM and the entry magnitudes in the instruction memory also
survive the reset. The loop records their check after building them, and
builds them again at start only if the check differs, which saves the
4.67 million cycles of the build.

In the top-level case of ``runs/ctl-reset-resume`` a ``clk_ctl`` reset is
placed in the third capture of the first block of path 1, after path 0 has
swapped in its first new bank. Both DACs continue with every word equal to
the model across the reset. The loop then sends no table word, swap or
confirm before path 0 starts its next block, aligns path 0 again, and
decides that block from the recorded state, so that its table words, confirm
and swap equal those of the model, whose state runs on through the reset.
With one bit flipped in every written slot of path 0 before the reset, path
0 is held without state, its pending bank is swapped back to the identity that is its
last good bank, no table word is written to it, and path 1 resumes and
decides its first block as the model does.

Time of a visit
~~~~~~~~~~~~~~~

The cycles of each step of a block are listed below, from
``runs/core-loop`` and ``runs/fw-two-paths``, with the register models of
``make core-loop`` (section Verification). The correlation time is the
start-to-done count of the correlator RTL at each tap count, every second
sample at four taps.

=================================  ============  ============
Step                               3 taps        4 taps
=================================  ============  ============
Captures and correlation, 8        963,559       830,097
Sums read                          11,180        18,831
Decision                           1,659,004     2,788,447
Table write                        15,535        20,752
Block, first start to swap         2,649,350     3,658,198
=================================  ============  ============

A three-tap block takes 53.0 ms and a four-tap block 73.2 ms, which is the
block of the image. The check word of each new table (section "Resume after a
reset") adds 63,806 cycles at three taps and 85,094 at four to the decision,
so that the blocks take 54.3 ms and 74.9 ms (``runs/ctl-reset-resume``). The
table gives the figures from before that change. The decision takes about
110,000 cycles more than the replay of the same block, because each sample
read by the peak check crosses into ``clk_sample``. With both
paths running, each path has every second block, one every 106 ms at three
taps and every 146 ms at four, so the 20 blocks of the convergence target
take 2.1 s and 2.9 s.

The alignment of path 0 takes 265,216,814 cycles, or 5.30 s, on the core,
and that of path 1, with 8 candidates instead of 5, 268,246,017 cycles, or
5.36 s, measured by ``make core-alignment`` on the captures of the model
(``runs/fw-two-paths``). The steps of path 0 are listed below.

==============================  ============  ========
Step                            Cycles        Time
==============================  ============  ========
Coarse lag, one capture         82,003,401    1.64 s
Search over 1024 lags           75,742,621    1.51 s
Decision of 5 candidates        6,260,780     0.13 s
Gain and image, 32 captures     25,054,368    0.50 s
Fine delay, 3 x 32 captures     133,085,591   2.66 s
Gain at the target ratio        25,073,454    0.50 s
Whole alignment                 265,216,814   5.30 s
==============================  ============  ========

The search and the candidates are part of the coarse lag step. Each capture
of a fine delay fit costs 1.39 million cycles and each capture of a gain
fit 0.78 million. Reading u and y through the window takes 16,384 bus reads
of about 20 cycles per capture in the register models, about 0.33 million
cycles, and the integer sums of ``dsp_delay_add`` and
``dsp_gain_image_add`` take the rest. The refinement before block 4 adds one
fit of each kind, 1.39 s. The time between two checks of ``adapt_control``
is longest in the search over the lags, 1.51 s.

The whole alignment takes 36% longer than the earlier estimate of 3.9 s,
and the fine delay fits take half of it, not the coarse lag. After release
both paths are aligned in turn, so the first block of path 1 starts about
11 s after the core, and every slip, restart or sample reset costs both
paths a new alignment, 10.6 s in all, during which the tables stay on their
last good banks. That delays convergence after every crossing event far
beyond the 20 blocks of the target. In a top-level simulation the 265
million cycles of ``clk_ctl`` per path are out of reach, so a closed loop
at the top level needs the alignment in logic or a preset alignment. The
top-level bench runs a build of the loop that takes each alignment from the
host and is otherwise the production code (section "Adaptation loop at the
top level").

The split below into logic of the capture block is proposed and has not been
built. The firmware would keep every decision and solve, so the result stays
bit-exact with the model, and only the sums would move.

* The fit sums of ``dsp_gain_image_add`` (7) and ``dsp_delay_add`` (8),
  accumulated while a capture is written, one sample per strobe, in 64-bit
  integers, and read as 15 sums instead of 16,384 window words. The 128
  captures of the fits would then take 128 x 102 us of capture plus their
  solves, about 20 ms.
* The lag sums of ``dsp_lag_add`` for 1024 lags over the 768 samples of the
  coarse stride, 786,432 complex products, which one multiply-add per
  ``clk_sample`` cycle forms in 9.8 ms, and the three lags of each
  candidate over 3072 samples.

With both, an alignment would take about 0.1 s including 161 captures, the
settling waits and the solves. These figures are computed, not measured.

Verification
------------

The core is tested in Verilator with the testbench ``tb_core``, which loads
each program through the core control block, serves the master port with a
test slave of random ready and response delays, and reads the halt cause and
PC at the end. ``make core-isa`` runs the programs below, each with bus
stalls and without, and three runs with a reset in mid-program.

==========================  ===============================================================
Program                     Content
==========================  ===============================================================
``alu``                     every register and immediate ALU instruction, ``LUI``,
                            ``AUIPC``, ``x0`` as source and destination, forwarding
``branch``                  every branch taken and not taken, in both directions,
                            ``JAL``, ``JALR`` with offset, odd target and link in the source
``memory``                  every load and store width in both memories, load-use, load
                            into an address register, top and bottom of the data memory
``muldiv``                  every M instruction with signs, division by zero, overflow,
                            results used at once, written to ``x0``, and a sweep
``bus``                     bus reads and writes, error responses, sticky flag and address
``counters``                ``cycle``, ``time``, ``instret`` and their upper halves
``halt_*``                  one program for each halt cause, with its PC checked, the
                            reserved shift encodings, an unknown CSR, a JAL and a taken
                            branch to a half-word offset after a not-taken one, and an
                            offset across bit 31
``bus/reset``               ``reset_ctl`` during bus traffic, status read in the first
                            cycle after the reset, program then run again to the end
``bus/hold``                ``hold`` during bus traffic, no request while held
``muldiv/reset``            ``reset_ctl`` during the divider sweep
==========================  ===============================================================

``make core-random`` generates 60 random programs with
``random_programs``, which also runs each on an RV32IM interpreter written
here. The programs mix every instruction except the CSR reads and the halts,
forward branches, jumps, ``JALR``, counted loops, loads and stores of every
width in the data memory and word accesses on the bus, with corner values in
the registers. Each ends by storing its registers and its data words on the
bus, and those 2048 bytes must equal the interpreter's.

``make core-double`` compares 20 million products of the firmware multiply,
built for the host, with the host's IEEE multiply. A quarter of the operands
have any bit pattern, a quarter have exponents near the ends of the range,
and half have significands of few or many set bits, whose products often
fall on or near a tie.

``make core-bus`` runs the same testbench with the wrapper behind
``register_bus`` of the control unit, the core as master 0 and its control
block as slave 0. ``make core-mutants`` plants eleven faults in copies of the RTL and requires
every one to make a test fail. ``make core-xcheck`` runs the wrapper in
Icarus from reset with both memories as configuration leaves them, all zero,
and requires that no control output is unknown and that the core halts on
the illegal all-zero word. ``make core-adaptation`` runs the replay
firmware on each case in ``tests/cases/core_adaptation`` and compares its
2240 result words with ``replay_host``, the host build of the same C. The
cases are blocks 0 and 2 of path 0 of the closed-loop model with its default
settings at three and at four taps, written by ``make core-case`` with
``dump_block``, which also checks that each case read back gives the model's
own result and settings. The same run checks the budget of each block. The
figures are recorded in ``runs/core-unit`` and ``runs/core-loop``.

``make core-loop`` runs the adaptation loop with the testbench ``tb_loop``.
The core sits behind ``register_bus`` (``loop_on_bus``) with its control
block as a slave, and the testbench drives master 1 as the host and serves
every other block with C++ models of the events block, the coupler, the
observation block, the capture block and the gain-table bank pairs of both
paths. The models are written here alongside the firmware, so the bench is
not an independent test of it. The capture block presents the sums and the
capture of u of a stored block 0 case, takes 5,120 cycles per capture and
the correlator RTL's start-to-done count per correlation, and leaves the
two-cycle gap before the correlator start. Its y buffer is u delayed by 5
samples for path 0 and 7 for path 1, less the programmed reference delay.
Staged writes are applied 24 cycles after they are taken, and reads of the
sample-domain blocks answer 12 cycles later than the others. A capture
started with the coupler on the other path fails the run, and one started
within 1,280 cycles of a coupler write is marked invalid. Each bank pair
follows the bank protocol with a swap drain of 40 cycles and a mirror of 30,
refuses commands and window writes as the interface states, and freezes and
rolls back while the observation is lost, which also sets the slip bit.
Alongside, the testbench runs ``dsp_adaptation_block`` of the host build on
the same sums for every block of every path.

Every block must match the host in its eight capture starts, its confirm,
every table word written once, its swap request and the bank active at its
end, with no refused access, a freeze write only after a refused solve or
when the path is held, and the whole block under 5 million cycles. The
first table of each path must equal the result of ``replay_host`` for the
case, the identity table must be active at the first block, the first block
must run with the path register and the coupler on its path and a delay of
the served lag (or one more), and at the end ``adapt_state`` and
``adapt_blocks`` must show the state and the blocks of each path. Because
the full alignment takes minutes in Verilator, these runs use
``loop_short.bin``, the same source built with 2 captures per fit and lags 0
to 63. The runs are listed below. Faults are planted on path 0.

==============================  ======  ===================================================
Run                             Taps    Blocks
==============================  ======  ===================================================
``loop_3_taps``                 3       swap, a block abandoned on a refused fourth
                                        capture start, confirm and swap, rollback after
                                        a coupler switch in the fourth capture
``loop_4_taps``                 4       swap, confirm and swap, rollback after a coupler
                                        switch in the fourth capture
``loop_3_taps_lost``            3       swap rolled back by the hardware after a loss of
                                        the observation while the bank drains, the same
                                        swap again after a new alignment, rollback by the
                                        hardware after a loss in the fourth capture
``loop_3_taps_empty``           3       swap, then a block on empty sums that refuses
                                        the solve, swaps the pending bank back and
                                        freezes, swap after the freeze is cleared
``loop_4_taps_both``            4       both paths in turn, 5 blocks each with the
                                        refinement before the fifth, and host writes of
                                        ``capture_start``, ``coupler``, the slip bit and
                                        ``adapt_state`` during block 2, each refused and
                                        three counted, and at the end a window and a
                                        coupler write taken once the core is held
``loop_3_taps_stop``            3       both paths, path 1 stopped during block 2 of path
                                        0, then found stopped on its good bank, released,
                                        and written by the host
``loop_3_taps_slip``            3       a slip strobe during the sixth capture of the
                                        alignment, so the alignment is discarded at its
                                        end and made again, 22 captures before block 1
``loop_no_signal``              3       both paths, y of path 1 zero, so path 1 is left
                                        in the no-signal state with its pair frozen
                                        after one capture, while path 0 runs 3 blocks
``loop_3_taps_held``            3       12 blocks on path 0 of which every second
                                        measures 18 dB worse, so that its pending bank is
                                        refused; a new alignment after the third refusal
                                        and the path held after the sixth
``loop_3_taps_reset``           3       ``reset_ctl`` 300,000 cycles into the decision of
                                        block 2, with the bank of block 1 pending; the
                                        host build goes on from its state before block 2,
                                        and blocks 3 and 4 follow it
``loop_3_taps_reset_planted``   3       both paths, the same reset with one bit flipped
                                        in every written slot of path 0 through the
                                        loader while the core is held; path 0 held
                                        without state, path 1 resumed to block 3
``loop_3_taps_reset_in_write``  3       ``reset_ctl`` when block 2 has written half its
                                        table, after its confirm, so that the record
                                        trails the banks; path 0 held without state on
                                        the bank just confirmed
==============================  ======  ===================================================

In both reset runs the testbench returns its models of the ``clk_ctl``
registers to their reset values (staged writes, slip bit, event time, coupler,
freeze bits) and writes ``adapt_control`` again, as a host must. In
``loop_3_taps_reset`` the cut block must show no confirm, swap, table word or
freeze between its eight capture starts and the next block, the loop must
read back all 1,536 words of the inactive bank, align the path again with the
served captures, and show two alignments and the block count of the host
build at the end. In ``loop_3_taps_reset_planted`` and
``loop_3_taps_reset_in_write`` path 0 must show state 6, ``bank_freeze`` set,
its last good bank active, no table word after the reset and no further
block, and in the first its pending bank swapped back once. The bank models answer a read of the gain-table
window with the inactive bank while nothing is pending, and show
``reloading`` for 8 cycles after the reset.

``make core-alignment``, outside CI, runs the production ``loop.bin`` on
path 0 with the captures of ``ClosedLoop::align`` on path 0 at three taps,
written by ``dump_alignment``. The testbench serves the captures in the
order the model took them and compares the nine observation registers in
use at every capture start with the model's settings for that capture, and
the settings at the first block with the model's result. It also reports
the cycles of each step.

Timing and resources
--------------------

``make core-ooc`` synthesizes the wrapper out of context and places and
routes it with the static placer at 67 MHz, a third over ``clk_ctl``, on
four seeds. The results of ``runs/unit-margins`` for the core with its 64 KB
instruction memory and the adaptation registers are listed below.

==================  ===================  ==========
Figure              Result               Estimate
==================  ===================  ==========
Fmax, four seeds    67.79 to 69.88 MHz   67 MHz
TRELLIS_COMB        3611                 3000
TRELLIS_FF          1202                 \-
DP16KD              48                   16
MULT18X18D          4                    4
==================  ===================  ==========

The instruction memory takes 32 DP16KD of 16384 x 1 bits, which are placed
across much of the device width, and neither of its ports has an output
register. A fetched or loaded bit can therefore arrive after 5 ns in the
block and 3 ns of routing. Execute decides which memory byte each lane of a
load takes and which byte holds the sign, and registers these selects with
the load, so write-back only ANDs and ORs the bytes. The decode writes its
register flag only for a legal encoding and tells a misaligned ``JAL`` from
the opcode, so neither waits for the decoded kind.
