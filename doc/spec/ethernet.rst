.. ============================================================================
.. ethernet.rst
.. Gigabit RGMII MAC, frame engine and register bridge
.. ============================================================================

Ethernet subsystem
==================

The Ethernet subsystem (``ethernet_subsystem``) receives gigabit RGMII
frames, checks them, and acts on a frame only after its frame check sequence
has been found good. Symbol blocks go to the carrier FIFOs, register requests
are executed on the register bus in ``clk_ctl``, and every request is
answered by a frame built in a transmit buffer. Frame bodies and registers
are given in the interface description, sections "Ethernet frame bodies",
"MAC registers" and "Carrier FIFO registers". Only 1000 Mb/s full duplex is
supported. The PHY takes its RGMII delay and speed settings from its
strapping pins at reset, and they can be changed afterwards through the MDIO
master of the system registers in ``clk_ctl``.

The subsystem is made of the modules below, all in ``rtl/ethernet`` except
the carrier FIFOs.

=======================  ================  ================================================
Module                   Clock             Function
=======================  ================  ================================================
``rgmii_receive``        ``clk_eth_rx``    DDR input, SFD search, elastic buffer
``mac_receive``          ``clk_eth``       CRC-32 check, 4096-byte commit buffer
``frame_parser``         ``clk_eth``       frame dispatch, operation list, response assembly
``register_bridge``      both              register bus master in ``clk_ctl``
``mac_transmit``         ``clk_eth``       preamble, padding, FCS, DDR output
``ethernet_registers``   ``clk_eth``       own address, PHY control, frame counters
``register_crossing``    both              register bus slave forwarded into a local clock
``carrier_fifo``         three             stamp-placed symbol store, see "Carrier FIFOs"
=======================  ================  ================================================

Ports
-----

The subsystem has the ports below besides one clock and one reset for each
of its four clocks. Register bus ports follow section "Register bus" of the
interface description.

===========================================  ======  =====  ==============  ===================================================
Port                                         Dir     Width  Clock           Meaning
===========================================  ======  =====  ==============  ===================================================
``rgmii_rx_control``, ``rgmii_rx_data``      in      1, 4   ``clk_eth_rx``  RGMII receive pins
``rgmii_tx_clock``                           out     1      ``clk_eth``     forwarded transmit clock
``rgmii_tx_control``, ``rgmii_tx_data``      out     1, 4   ``clk_eth``     RGMII transmit pins
``reset_phy``                                in      1      ``clk_eth``     board reset or Ethernet PLL unlocked, set asynchronously
``phy_reset_n``                              out     1      ``clk_eth``     PHY hardware reset, see "Resets"
``symbol_tick``, ``symbol_count``            in      1, 32  ``clk_sample``  from the timebase
``symbol_valid``                             out     1      ``clk_sample``  3 cycles after ``symbol_tick``
``symbol_dibit``                             out     2x8x2  ``clk_sample``  ``[path][carrier]``, zero when absent
``symbol_present``                           out     2x8    ``clk_sample``  ``[path][carrier]``
``sample_epoch``                             in      16     ``clk_ctl``     epoch register of the sample domain
``bridge_request_*``, ``bridge_response_*``  master         ``clk_ctl``     register bus master of the bridge
``mac_request_*``, ``mac_response_*``        slave          ``clk_ctl``     block ``0x001000``, address bits 7:0 used
``fifo_request_*``, ``fifo_response_*``      slave          ``clk_ctl``     both path windows at ``0x0100``, bit 17 is the path
===========================================  ======  =====  ==============  ===================================================

Receive path
------------

The four data pins and the control pin are captured by ``ddr_in`` on
``clk_eth_rx``. The low nibble of a byte is taken at the rising edge and the
high nibble at the falling edge, and the control pin gives ``rx_dv`` at the
rising edge and ``rx_dv`` xor ``rx_er`` at the falling edge. A frame starts
with one or more ``0x55`` bytes followed by ``0xD5``. Any other byte before
the SFD abandons the frame until ``rx_dv`` falls. The bytes after the SFD
enter the elastic buffer one byte late, so that the last byte carries the end
flag, and a frame that showed ``rx_er`` carries an error flag on its last
byte.

The elastic buffer holds 16 entries of a byte and two flags, with
Gray-coded pointers. ``clk_eth`` reads one entry in every cycle in which the
buffer is not empty, and the writer fills it only inside frames, so its
occupancy stays within the synchronizer delay plus the frequency offset of at
most 200 ppm over one 1522-byte frame, which is under one entry. The writer
therefore does not test for a full buffer. An occupancy of 12 or more marks
the frame bad.

``mac_receive`` runs the CRC over every byte, FCS included, and stores the
bytes in a 4096-byte ring. The verdict is taken two cycles after the last
byte, which the preamble and inter-frame gap of the next frame always allow.
The conditions below are checked in the order of the table, and a frame is
counted under the first that applies.

=======================================================  ===============  ======
Condition                                                Counter          Stored
=======================================================  ===============  ======
``rx_er``, ring or descriptor queue full, receive reset  ``dropped``      no
fewer than 64 bytes                                      ``runts``        no
more than 1522 bytes                                     ``oversize``     no
CRC remainder other than ``0xDEBB20E3``                  ``fcs_errors``   no
none of the above                                        ``frames_good``  yes
=======================================================  ===============  ======

A frame that is not stored is rewound out of the ring, so nothing of it is
ever read. A good frame is committed by pushing its length to a queue of 64
descriptors, enough for a ring full of minimum frames. The ring holds 42
symbol frames of 255 symbols (96 bytes each without preamble), so a burst of
blocks for all 16 carriers is absorbed whole.

Frame engine
------------

``frame_parser`` takes committed frames in order. It reads the first 28
bytes, checks the address, EtherType, version and counts, and then handles
the frame as given below. A frame leaves the ring when it has been handled.

* A symbol block is handed to the carrier FIFO writer as a header followed
  by its dibits. The writer places one symbol in 3 ``clk_eth`` cycles, and
  the parser spends 5 more cycles on each byte of four dibits, so a block
  moves at 4.25 cycles a symbol, about 29 Msym/s, against 288 ksym/s for 16
  carriers at 18 ksym/s.
* A register request waits until the transmitter is idle. Each operation is
  then read, checked, issued through the register bridge and its result
  written into the transmit buffer at offset 20 + 8k. The frame header is
  written last and the frame is started.
* A status request waits until the transmitter is idle, and the 11 MAC
  counters are copied into the transmit buffer as they stand at that time.

The ring returns each byte two cycles after its address, through the output
register of its block RAM, so the parser fetches n bytes in n + 2 cycles.
The header is checked in four cycles after its last byte, the address match
taking two of them, and each bridge result is taken in the cycle after its
strobe.

Block RAMs
----------

The ring, the transmit buffer and the carrier store are ``block_ram``
instances. In synthesis each is an array of DP16KD cells of 2048 words of
9 bits with both output registers on (REGMODE ``OUTREG``), and a memory of
4096 words is split into two banks selected by its top address bit. A read
returns the word as it was before any write in the same cycle on that port,
two cycles after the address. Yosys does not put a memory's output register
into the cell, and the bare cell has 5.05 ns from clock to data, most of a
167 MHz cycle, so the cells are placed directly. Simulation uses a
behavioral model with the same two-cycle read.

The carrier store read two cycles after its address before, through a
fabric register, so ``symbol_valid`` still follows each tick by exactly 3
``clk_sample`` cycles, and no latency between a carrier FIFO and the DACs
has changed. The transmit buffer also kept its read latency.

Register bridge
---------------

Each operation crosses into ``clk_ctl`` through a ``cdc_handshake`` with a
4-bit tag. The ``clk_ctl`` side offers it on the register bus as a master,
holds ``request_valid`` until ``request_ready``, and returns the response
and its tag through a second ``cdc_handshake``. An answer whose tag differs
from the operation waited for is discarded. When no answer arrives within
65,536 ``clk_eth`` cycles (524 us) the operation completes with status
timeout. An operation that reaches the bridge while ``reset_ctl`` is
asserted waits and is executed after the release. One held by the
``clk_ctl`` side when the reset asserts ends with status timeout, and it
may or may not have reached its register.
An operation that arrives while the ``clk_ctl`` side is still busy with an
abandoned one is not taken, and it times out as well.

Transmit path
-------------

``mac_transmit`` sends a frame from its 2048-byte buffer when the parser
starts it. It sends seven ``0x55`` bytes and ``0xD5``, the buffer contents,
zeros up to 60 bytes, and the four FCS bytes, least significant first, and
then holds ``tx_en`` low for 12 byte times. The buffer output passes two
registers before it reaches the pins, and the CRC takes each byte from the
output register, so the first FCS byte folds the last data byte in on its
way. ``rgmii_tx_clock`` is driven by an ``ODDRX1F`` with a constant high
rising half and low falling half, so it leaves edge aligned with the data.

Register access from ``clk_ctl``
--------------------------------

The MAC registers and the two halves of the carrier FIFO registers are
register bus slaves in ``clk_ctl`` through ``register_crossing``. A request
crosses to its local clock in a ``cdc_handshake``, the local block builds
its read data in two registered steps, and the answer is taken three local
cycles after the request arrived. A request while the local domain is in
reset, as seen through a two-flop synchronizer, is answered in the next
cycle with an error. An answer that has not arrived 1024 ``clk_ctl`` cycles
after the request ends it with an error.

Resets
------

Each reset alone has the effect given in the table below. No port of the
subsystem accepts a transfer while the logic behind it is in reset.

==================  ==========================================================
Reset               Effect
==================  ==========================================================
``reset_eth_rx``    The input registers and the write side of the elastic
                    buffer are cleared and its read side is held with them.
                    A frame cut by the reset after its start delimiter is
                    counted once as dropped. A frame whose start delimiter
                    arrives while the reset is asserted is not received and
                    is not counted. A frame whose preamble the reset cuts is
                    received normally when at least one preamble byte and
                    its delimiter follow the release. Later frames are
                    received normally.
``reset_eth``       The ring, descriptors, parser, bridge, transmitter,
                    registers and counters are cleared, and the own address
                    returns to its reset value. Frames not yet handled are
                    lost. The elastic buffer is held on both sides. The
                    carrier FIFOs are flushed as given in "Carrier FIFOs".
                    Register reads of the MAC block answer with an error.
                    ``phy_control`` returns to 0, and the PHY is not reset.
``reset_ctl``       The ``clk_ctl`` sides of the bridge and crossings are
                    cleared. An operation held there ends with status
                    timeout, and the next operation runs normally. Frames
                    and symbols continue.
``reset_sample``    See "Carrier FIFOs". Frames continue.
==================  ==========================================================

The cut is seen in ``clk_eth`` in two ways, because the reset empties the
elastic buffer and may discard the first bytes of the frame or its last one.
``rgmii_receive`` holds a flag through the reset when the reset finds it past
the start delimiter, and ``mac_receive`` sees the bytes of an unfinished frame
when ``rx_abort`` arrives. Either gives one count per reset. A frame whose last
byte has reached ``mac_receive`` keeps its verdict, and the abort waits the two
cycles until it is taken.

``phy_reset_n`` leaves a flip-flop in ``phy_reset_timer``. ``reset_phy`` sets
it low asynchronously, so the pin falls even while ``clk_eth`` is stopped, and
it stays low for a fixed count of ``clk_eth`` cycles after ``reset_phy`` is
released, then follows ``phy_control`` bit 0. The count and the pulse lengths
are given in the interface description, section "MAC registers".
``reset_phy`` comes from a ``reset_sync`` of its own, so ``reset_eth`` never
reaches the timer or the pin. A hardware reset of the PHY restarts
auto-negotiation, which takes seconds at 1000BASE-T, and the timed
``clk_eth`` reset is meant to recover the Ethernet domain over the link.

Clock crossings
---------------

Every crossing of the subsystem is listed below. The last column is the
worst routed path between the two clocks over the four seeds of the run on
commit c8081f9 in ``runs/ethernet-timing``, from the launching register to
the first synchronizer flop, which bounds every crossing between that pair.
In the run on commit 31fb533 the worst path between any two clocks was
1.82 ns. None of them is constrained as a false path, because nextpnr
ignores such constraints, and none needs to be. A Gray pointer or a
handshake value is read only after two synchronizer flops.

===============================  ==================  ===========================  ======
Signal                           From, to            Method                       Worst
===============================  ==================  ===========================  ======
elastic buffer pointers          rx to eth, back     Gray, 5 bits, ``cdc_sync``   1.5 ns
``reset_eth``, ``reset_eth_rx``  each way            ``cdc_sync``                 1.5 ns
bridge operation, answer         eth to ctl, back    ``cdc_handshake``, 61, 37    1.8 ns
register crossings               ctl to local, back  ``cdc_handshake``            2.0 ns
local resets                     eth, sample to ctl  ``cdc_sync``                 1.8 ns
``sample_epoch``                 ctl to eth          ``cdc_handshake`` loop       1.6 ns
read position                    sample to eth       Gray, 32 bits, ``cdc_sync``  1.4 ns
flush request, acknowledge       sample, eth         ``cdc_sync`` levels          1.9 ns
carrier store                    eth, sample         dual-port RAM, see below     none
frame cut flag                   rx to eth           ``cdc_sync``                 1.1 ns
===============================  ==================  ===========================  ======

The frame cut flag is not in that run. Its figure is the routed delay on
the committed seed of the full device in ``runs/timing-closure-3``.

The carrier store is a true dual-port RAM with one port in each clock. The
placement rules keep the two ports off one address, as derived in "Carrier
FIFOs".

RGMII timing budget
-------------------

The PHY is assumed to run its RGMII interface with the internal delay on
both clocks, so the FPGA sends the transmit clock edge aligned and receives
a centred clock. The receive data and control pins pass a ``DELAYG`` in
``SCLK_CENTERED`` mode before their ``IDDRX1F`` registers, so that the
capture does not depend on the insertion delay of the receive clock. Both
budgets are given in the interface description, section "I/O timing
budgets". They are met on assumed figures, with 0.064 ns of setup margin
on the receive side and 0.193 ns at the FPGA pins on the transmit side.
A transmit clock forwarded from a 90-degree PLL output, with the PHY's
transmit delay off, would raise the transmit margin to 0.293 ns, and it is
described there as well.

Out-of-context timing
---------------------

The subsystem is placed and routed alone by ``make ethernet-timing-seeds``
with a third of margin on each clock: ``clk_eth`` and ``clk_eth_rx`` at
167 MHz, ``clk_sample`` at 107 MHz and ``clk_ctl`` at 67 MHz. The DDR cells
are replaced by fabric registers for this run, because nextpnr packs
``IDDRX1F`` and ``ODDRX1F`` only against package pins. The results are in
``runs/ethernet-timing`` and ``runs/unit-margins``. ``clk_eth`` reaches 175.3
to 186.8 MHz on seeds 1 to 4, and every other clock passes on all four. The
worst ``clk_eth`` paths are decodes of the transmit byte index, the own
address enable after the MAC register crossing and the parser read address,
four or five LUTs with about 4 ns of routing. The 125 MHz that RGMII needs
is met on every seed with 40 % to spare.

The parser applies its reset after the state machine, so the reset reaches
only the registers that it clears and stays out of the clock enables of the
others. The ring read address is decoded apart from the dispatch priority,
and the word select of the carrier FIFO register reads is registered beside
the path counters. Each of these was the slowest ``clk_eth`` path of one
seed before it was changed.

Resources
---------

The subsystem with the carrier FIFOs uses 5092 logic cells (3070 LUT4 and
805 carry cells), 4713 registers, 9 DP16KD and 15 distributed RAMs, from
the run in ``runs/unit-margins``. The carrier store
takes 6 of the block RAMs, the receive ring 2 and the transmit buffer 1.
The 37 counters of 32 bits take about 1,200 of the registers. The
requirements estimate 4,500 LUTs and 14 RAMs for the MAC, the carrier FIFOs
and the register bus together.

Verification
------------

The unit testbench (``make ethernet-unit``, about 19 s) runs the subsystem in
Verilator with its four clocks at independent phases, the receive clock
100 ppm fast and ``clk_ctl`` 50 ppm slow. It drives the RGMII pins with
frames built by ``model/src/frames.cpp``, decodes the transmit pins,
models the register bus, and compares every symbol tick with
``flagtail::CarrierFifo``. Its cases are listed below, and all of them pass
in ``runs/ethernet-unit``.

=====================================  ==================================================
Case                                   Checked
=====================================  ==================================================
register request and response          write, read back, own address, sequence echoed
error statuses                         bus error, refused command, unaligned address,
                                       write to a counter
refused frames                         bad FCS, runt, oversize, ``rx_er``, other address,
                                       other EtherType, bad version, empty request: no
                                       bus access, no response, each counted once
broadcast, new own address             answered; old address ignored after the change
PHY reset, read position               ``phy_reset_n`` follows its bit, position within
                                       8 ticks of the timebase
back to back                           six minimum requests at a 12-byte gap answered in
                                       order, 64 bytes each
status report                          counter values in the report
carrier FIFO placement                 over 7900 ticks with 16 carriers, gaps, late,
                                       ahead, old epoch, exact late and ahead edges with
                                       the ticks held, every tick equal to the model
latency                                ``symbol_valid`` exactly 3 cycles after each tick
counters                               block and gap counters read over Ethernet
``reset_eth`` in traffic               flush, a register access in the first cycle after
                                       the reset, a block during the sweep refused,
                                       writer ready again, ``phy_reset_n`` high throughout
``reset_sample`` in traffic            a tick in the first cycle after the reset, new
                                       epoch, old-epoch block dropped
``reset_sample`` during the sweep      one-cycle reset while the writer sweeps after a
                                       ``reset_eth``: new epoch taken, old one dropped
``reset_ctl`` during an operation      timeout for the cut operation, the next completes,
                                       an access in the first cycle after the reset
``reset_eth_rx`` in a frame            the frame lost and counted once as dropped, the
                                       next received
=====================================  ==================================================

``make ethernet-coverage`` (about 25 s, in CI) builds the same testbench
with line coverage and requires 90 %. It reaches 96 % (723 of 747 lines) on
commit 31fb533. The DP16KD form of ``block_ram`` is not in this figure,
because the testbench runs the behavioral model.
The lines not reached are the default branches of the state machines, the
request timeout of ``register_crossing``, the receive states that abandon a
frame with a bad preamble, and a read of an unlisted reader register.

``make ethernet-xcheck`` (about 3 s, in CI) runs the subsystem in Icarus
with four-state values for 100 us after its resets and finds no unknown
value on the transmit pins, ``phy_reset_n``, ``symbol_valid``, the symbols
of each strobe, or the request and response strobes of the register ports.
With the reset of ``enable_out`` removed from a copy it reports
``rgmii_tx_control`` unknown and fails.

``make ethernet-phy-reset`` (about 5 s, in CI) runs ``phy_reset_timer``
in Icarus at its production count, which no other bench uses. The pulse
after the release of ``reset_phy`` must last 10 ms to 10 ms + 100 ns, both
at power-up and after a PLL loss with ``clk_eth`` stopped, and the pin must
follow ``phy_control`` bit 0 one cycle late. A count two cycles short of
the production value fails.

``make ethernet-ram`` (about 25 s, in CI) runs one self-checking bench on
``block_ram`` in both forms, the behavioral model and the DP16KD cells with
the netlist model ``tests/unit/dpd/dp16kd_sim.sv``. Two shapes (4096 words
of 8 bits in two banks, 2048 words of 48 bits in six columns) take random
reads and writes on both ports, with port B on an unrelated clock, and every
read is compared with a reference unless the other port wrote the word
within 30 ns. Both forms compare 64,671 reads with no mismatch. A copy with
REGMODE ``NOREG`` on port A fails with 37,760 mismatches.

``make ethernet-faults`` (about 1 minute, in CI) plants three faults in
copies of the RTL (no clear on read, a stamp equal to the position taken as
on time, the FCS ignored), and the testbench fails on each, as recorded in
``runs/ethernet-unit``. Not covered: a frame lost to a full ring (the
testbench paces its blocks), frames longer than the ring, a bad preamble, a timeout across a reset of ``clk_eth`` alone, and any check of
the RGMII pin timing.
