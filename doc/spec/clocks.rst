.. ============================================================================
.. clocks.rst
.. Clocks, resets, monitors and crossings
.. ============================================================================

Clocks and resets
=================

Clock generation
----------------

Two EHXPLLL blocks make the internal clocks. The sample PLL is fed from the
40 MHz radio reference on the lower-left PLL input pin and is placed at the
lower-left PLL site. The Ethernet PLL is fed from the 25 MHz board
oscillator on the upper-left PLL input pin and is placed at the upper-left
site. Both use CLKOP as feedback. Their settings are listed below.

==============  ===========  ========  =========  ======  ======  ==========
PLL             Input        CLKI_DIV  CLKFB_DIV  VCO     Output  Divider
==============  ===========  ========  =========  ======  ======  ==========
sample          40 MHz       1         2          560     CLKOP   7 (80 MHz)
sample                                                    CLKOS   7, +90 deg
Ethernet        25 MHz       1         5          500     CLKOP   4 (125 MHz)
Ethernet                                                  CLKOS   10 (50 MHz)
==============  ===========  ========  =========  ======  ======  ==========

The VCO column is in MHz. ``clk_dac`` is CLKOS of the sample PLL with
``CLKOS_CPHASE`` one step above ``CLKOP_CPHASE`` and ``CLKOS_FPHASE`` at 6,
which delays it by 1.75 VCO periods (3.125 ns, 90 degrees at 80 MHz).
``clk_ctl`` and ``clk_eth`` come from one PLL but are treated as
asynchronous, and every path between them goes through a synchronizer.

In a testbench build (``FLAGTAIL_SIM``) the two PLLs are replaced by the
ports ``sim_clk_sample``, ``sim_clk_dac``, ``sim_clk_eth``, ``sim_clk_ctl``,
``sim_sample_pll_locked`` and ``sim_eth_pll_locked`` of ``flagtail_top``.

Resets
------

Every domain has one active-high reset from a ``reset_sync``, asserted
asynchronously and released on the second edge of its own clock after its
sources have all gone low. In ``clk_sample`` and ``clk_eth`` every unit
takes the reset from a copy of its own (``reset_leaf``), which asserts with
the synchronizer and releases two edges after it. The baseband unit of each
transmit path takes one copy at the first edge and gives each of its blocks
a second copy at the next, so its blocks release with the rest. Every unit
of those two domains is therefore released in the same cycle, and no reset
net spans the device. Synthesis keeps the copies apart. The latencies in this
specification that start at a reset are counted from the release of the
copies. The sources of each reset and the effect of that reset alone are
given below. ``clk_dac`` has no reset, because it clocks only
the constant patterns of the two DAC clock pairs.

==================  ====================================  ==========================================
Reset               Sources                               Effect of this reset alone
==================  ====================================  ==========================================
``reset_sample``    board reset, sample PLL unlocked,     Transmit and observation DSP and the
                    reference fault, hold bit 0           timebase restart. The DACs receive zero
                                                          words with the frame pin low, and their
                                                          clock pairs keep running. Both transmit
                                                          enables are cleared and stay cleared until
                                                          written again. The observation crossing
                                                          restarts, so both paths' alignment is
                                                          invalid.
``reset_adc``       board reset, ADC clock missing,       Frame alignment restarts (16 cycles). The
                    hold bit 1                            crossing reports a fault, then restarts,
                                                          so both paths' alignment is invalid.
``reset_eth``       board reset, Ethernet PLL unlocked,   Ethernet transmit side and the write side
                    timed request bit 2                   of the carrier FIFOs, as specified in the
                                                          Ethernet section. The PHY is not reset.
``reset_eth_rx``    board reset, timed request bit 3      RGMII receive registers and the receive
                                                          elastic buffer.
``reset_ctl``       board reset, Ethernet PLL unlocked,   Monitors restart and report no frequency
                    timed request bit 4
                                                          result for the first 100 us. Registers of
                                                          the system block return to their reset
                                                          values, which clears both transmit enables
                                                          and releases every hold bit. An MDIO
                                                          frame in progress is cut, as given in the
                                                          interface description, section "MDIO
                                                          master". The control core restarts its
                                                          firmware, which resumes the adaptation
                                                          loop from its record (section "Control
                                                          core"). The other domains keep running.
==================  ====================================  ==========================================

The reference fault is the OR of the reference presence and frequency
faults of the monitor below. The sample reset is therefore held from the
first missing window until a full 100 us window has measured the reference
within its limits again, and its PLL has locked.

The hold bits for the sample and ADC domains are levels. The requests for
the two Ethernet domains and for ``clk_ctl`` are timed, because a level
hold of the Ethernet side or of the register bus cuts off the access that
would release it. Their delay and lengths are given in the interface
description, section "System block". The ``clk_ctl`` request leaves
``system_registers`` as a registered level and is stretched by
``control_reset_request`` in ``clk_eth``. That module has its own
``reset_sync`` from the board reset and the Ethernet PLL lock only, so a
hold of ``reset_eth`` in the same write cannot cut the pulse short. It
starts one pulse at the rising edge of the synchronized request, and the
``clk_ctl`` reset clears the request, so exactly one pulse follows each
write. The unit test ``tb_system_reset`` measured the three pulses below,
with no other reset asserted and a scratch read accepted and answered in
the first ``clk_ctl`` cycle after ``reset_ctl`` was released.

=================  ===============================  =============
Reset              Start after the write response   Asserted for
=================  ===============================  =============
``reset_eth``      20.48 us                         1.29 us
``reset_eth_rx``   20.48 us                         1.29 us
``reset_ctl``      20.51 us                         1.31 us
=================  ===============================  =============

A reset of ``clk_ctl`` never resets another domain. Its monitors start with
every clock reported present and in range, and they correct that after the
first 1 us and 100 us windows.

Clock monitors
--------------

A three-bit counter in each monitored clock drives a divide-by-eight toggle.
Each toggle is synchronized into ``clk_ctl`` and its transitions are
counted. The count of each 1 us window (50 cycles of ``clk_ctl``) decides
presence, and the count of each 100 us window decides frequency. One
transition of the reference is 0.1% of its 100 us count, so the frequency
check resolves 1% with margin. The limits are given below.

=================  =========  ===================  ========  =================  =============
Clock              Nominal    Transitions in 1 us  Minimum   Transitions in     Limits
                                                             100 us
=================  =========  ===================  ========  =================  =============
reference          40 MHz     10                   5         1000               980 to 1020
``clk_sample``     80 MHz     20                   10        2000               1960 to 2040
``clk_adc``        80 MHz     20                   10        2000               1960 to 2040
``clk_eth_rx``     125 MHz    31.25                15        3125               3063 to 3187
=================  =========  ===================  ========  =================  =============

The frequency limits are 2% either side of nominal. Each count and status
bit is readable in the clock monitor block of the register map.

Transmit mute
-------------

Both DAC transmit-enable pins are driven from one register in ``clk_ctl``,
gated at the pin by the lock output of the Ethernet PLL, so that a stopped
oscillator also mutes. The register is cleared by hardware, and a write of a
one is refused, while any of the following holds:

* the reference is missing or outside its frequency limits,
* the sample PLL is unlocked,
* ``clk_sample`` is missing,
* ``reset_sample`` is asserted,
* the sample domain has not yet loaded every bank pair since the last
  ``reset_ctl`` or ``reset_sample`` (``bank_ready`` low).

Bank swaps, confirms and rollbacks are not mute conditions and leave the
register as it is.

A reference that stops during a window can still reach the presence
minimum in that window, so the fault is seen at the end of the next one. The
bound is two windows and six ``clk_ctl`` cycles of synchronizer and
registers, 2.12 us, against the requirement of 10 us. A reference out of
its frequency limits is seen at the end of the first full 100 us window
after the change, within 200.1 us. An unlocked sample PLL drops the pins
within five ``clk_ctl`` cycles.

The unit testbench ``tb_clock_monitor`` measured these times, recorded in
``runs/unit-top``.

=========================  ===========  ========
Case                       Measured     Limit
=========================  ===========  ========
reference stopped          1.52 us      3 us
reference 3% fast          87.8 us      200 us
reference 0.5% slow        no mute      no mute
=========================  ===========  ========

Clock crossings
---------------

Every signal that changes clock domain goes through a synchronizer, and no
path is constrained as false or multicycle. Each crossing is a single bit or a Gray-coded pointer into a two-flop
``cdc_sync``, a ``cdc_fifo``, a four-phase ``cdc_handshake``, a toggle
(``cdc_pulse``), an asynchronous reset assertion into a ``reset_sync``, or a
word held stable in its source clock from before the synchronized bit that
qualifies it changes ("qualified"). The crossings themselves, their bounds
and the check that finds every one of them in the synthesized netlist are
given in the interface description, section "Clock and reset plan".

The gain tables and the pulse RAMs are block RAMs with one port in each
clock. The bank protocol of the control unit refuses every write to a bank
that the datapath may read, so the two ports never meet on one word. The
transmit enable pins are driven from a ``clk_ctl`` register with no
synchronizer.

Handshake resets
----------------

``cdc_handshake`` carries one word at a time with a four-phase request and
acknowledge. The source loads the word into a hold register and raises the
request. The destination registers the word and strobes ``dest_valid``
three or four of its cycles later, then raises the acknowledge in the
cycle after that strobe. ``source_ready`` strobes when the acknowledge has
been synchronized back, and the next word starts once the request and then
the acknowledge have fallen. A word counts as delivered only in a
destination cycle outside ``dest_reset``, and ``source_ready`` is low in
every source cycle inside ``source_reset``, so neither port takes part in a
transfer while its own side is in reset. The reset of each side acts on a
transfer in progress as follows.

==========================  ==============================================================
Reset and phase             Outcome
==========================  ==============================================================
destination, before the     The word waits and is delivered once, in the second cycle
word is delivered           after the release.
destination, after the      The word is not delivered again. The acknowledge stays high
word is delivered           until the request falls, so ``source_ready`` can strobe while
                            the destination is still in reset.
source, before the          The request is withdrawn and ``source_ready`` does not strobe.
acknowledge is seen         The word is delivered once if the destination had already
                            seen the request, and otherwise not at all.
source, after the           The handshake ends as in normal operation.
acknowledge is seen
==========================  ==============================================================

In reset the destination lets its acknowledge fall with the request but
never raise it. A destination that cleared its acknowledge in reset would
deliver the word a second time if the reset fell in the return phase, while
the request was still high. A source reset must last longer than three
destination cycles and three source cycles, so that a withdrawn request that
the destination has seen is acknowledged before the next word is loaded into
the hold register. The timed, hold, fault and PLL resets all last far
longer, and a board reset pulse is assumed to.

The users of the handshake add their own rules on top. The shadow read
bridge also resets each source while the other domain is in reset and
tags every read, the register bridge and the register crossings tag every
operation and time out, and the epoch crossing resends its word without
end, as given in the sections on events and on the Ethernet subsystem.

Observation crossing
--------------------

ADC words cross into ``clk_sample`` through a 16-entry ring in LUT RAM. The
writer in ``clk_adc`` stores each word with the low four bits of its write
count and passes its five-bit write pointer in Gray code. The reader starts
once the writer is aligned and has written 16 words. It then sets its read
pointer eight entries behind the synchronized write pointer and reads one
entry on every cycle. The ADC clock is frequency-locked to the reference on
the board, so the latency stays fixed while both sides run. A restart can
come up one sample earlier or later, and every restart is reported.

Two checks report a slip:

* The difference between the carried count and the reader's own cycle count
  is recorded at the first read. Any later change is a slip. This catches a
  read of an empty ring.
* The occupancy (synchronized write pointer minus read pointer) is watched
  through two samplers of the Gray write pointer, one on the rising and one
  on the falling edge of ``clk_sample``. Each occupancy is summed over 64
  cycles, and the first pair of sums after a start is the reference. A sum
  that differs from its reference by 32 or more (half an entry) is outside.
  This catches a missed or extra ADC clock edge, after which the writer's
  counts pause with the writes and the count check stays silent while the
  latency changes by one sample, and a frequency offset of the ADC clock.

The two samplers are there because the ADC clock phase drifts against
``clk_sample`` by some hundreds of picoseconds over temperature. When the
write-pointer change drifts across the sampling instant of one sampler,
that sampler sees every write one cycle earlier or later and its sum moves
by a whole entry (64), although the read pointer and so the data latency
have not moved. The two instants are 6.25 ns apart, so a bounded drift of
well under a nanosecond can step only one of them, back and forth. A missed
or extra ADC edge steps both at once, and a frequency offset steps both in
the same direction, the second one after at most 12.5 ns of accumulated
drift. The rules are therefore as follows:

* A sum that is outside alone in two windows in a row is a step of that
  sampler. Its reference moves to the new sum, and the step is added with
  its sign to the sampler's own step count.
* A slip is reported when both step counts are non-zero with the same sign,
  or when both sums are outside together in two windows in a row.

Choosing one sampling edge at start from the dither, as was also
considered, was not used, because a deterministic simulation shows no
dither and because a chosen edge still needs a rule for the drift that
reaches it.

The falling-edge sampler uses two falling-edge flip-flops and one
rising-edge register, so its last path is a half-period path inside
``clk_sample`` that nextpnr times. It feeds only the check, never the read
pointer, so the latency below is unchanged.

A slip stops the reader, which then restarts as above. In ``clk_ctl`` the
control unit receives the crossing's valid level, ANDed with the presence of
``clk_adc``, and one strobe for each slip or restart, through a toggle
(``cdc_pulse``). Strobes closer than three ``clk_ctl`` cycles merge, which
the freeze logic tolerates because one strobe already invalidates the
alignment. The outputs of the crossing in ``clk_sample`` are listed below.

========================  =====  ================================================
Signal                    Width  Meaning
========================  =====  ================================================
``observation_strobe``    1      one sample in this cycle, 80 MS/s
``observation_sample``    14     two's complement ADC sample
``observation_count``     4      carried write count, for the fs/4 mixer phase
``observation_valid``     1      crossing running with no slip since its start
``observation_restart``   1      one-cycle strobe at each start
``observation_slip``      1      one-cycle strobe at each slip
``observation_fault``     1      writer not aligned or in reset
========================  =====  ================================================

The latency of a word to ``observation_strobe`` is counted from the
``clk_adc`` edge that captures its first half. In frame phase 0 that is a
rising edge, and the latency is three ``clk_adc`` cycles (input register,
word register, ring write) plus eleven or twelve ``clk_sample`` cycles
(two synchronizer stages, which may take a third edge depending on the
phase between the clocks, eight entries of occupancy and the output
register), counted in rising edges of ``clk_sample`` after the ring write.
In frame phase 1 the first half is captured on a falling edge, so the
``clk_adc`` part is three and a half cycles. The latency is fixed while the
crossing runs and can differ by one cycle between starts. The bound holds
only while the routed delay from the write pointer register to the first
synchronizer stage is less than one period, which the route report checks
(2.17 ns against 12.5 ns in ``runs/branches-1``).

The writer has no full flag. About eleven entries are in use while it runs,
so a word would overwrite an unread entry only after the occupancy had
drifted by five, and the occupancy check reports a drift of one.

``tb_observation`` runs the crossing at four ADC clock phases and both frame
phases. In each case a missed ADC clock edge was reported by the occupancy
check 1.6 us after the edge, with no count slip, and the crossing restarted.
The further runs below are part of ``make unit-top``.

========================================  =================================  ==================
Run                                       Required                           Seen
========================================  =================================  ==================
ADC clock from 5.75 ns, swept at 1 ps/us  no slip during the sweep, one      0 slips, then 1
to +500 ps and back onto the rising       slip for a missed edge at the
instant (1.5 ms)                          instant
Same from 12.0 ns, falling instant        same                               0 slips, then 1
ADC clock 10 ppm fast from 3.7 ns         a slip within 1.6 ms               slip after 997 us
ADC clock 10 ppm fast from 9.0 ns         a slip within 1.6 ms               slip after 902 us
Threshold 2047, check disabled            the bench fails                    fails, edge missed
========================================  =================================  ==================

The rising-instant sweep fails on the crossing with a single sampler, which
reported two slips during the sweep. The 10 ppm runs pass on both designs.
With the two samplers the slip is reported once both have stepped, which
takes at most 1.25 ms at 10 ppm and is later than the single sampler at
some phases (902 us against 277 us from 9.0 ns).

The rules cannot tell a step of one sampler from a missed edge that falls
within the same two windows as a step of the other sampler in the opposite
direction. That missed edge is reported only if the sampler whose step hid
it later steps back. In hardware a sampler dithers for some tens of microseconds
while the change crosses its instant, and a missed edge inside that time
can be delayed in the same way. This exposure is not measured.
