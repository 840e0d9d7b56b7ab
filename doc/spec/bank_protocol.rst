.. ============================================================================
.. bank_protocol.rst
.. Gain-table and pulse bank state and swap protocol
.. ============================================================================

Bank protocol
=============

Each transmit path has two double-buffered RAMs, the predistorter gain
tables and the cancellation pulse. Each has two banks, of which the datapath
reads one. The state that says which bank is read, and which bank is the last
good one, is held in ``clk_ctl`` so that it survives a reset of
``clk_sample``. The four bank pairs (two paths, two kinds) are independent
instances of the logic below (``bank_state`` in ``clk_ctl`` and
``bank_sample`` in ``clk_sample``).

Commands and echoes
-------------------

``clk_ctl`` holds two command bits per bank pair, ``want_select`` (the bank
the datapath is to read) and ``want_good`` (the last good bank). The sample
domain returns two echo bits, ``echo_select`` and ``echo_good``. All four are
single levels crossing through two-flop synchronizers, and every decision in
``clk_ctl`` compares a command with its own echo, so the protocol does not
depend on the delay of any crossing.

The signals of one bank pair are listed below.

==================  ===========  ================================================
Signal              Clock        Meaning
==================  ===========  ================================================
``want_select``     clk_ctl      bank the datapath is to read
``want_good``       clk_ctl      last good bank
``bank_select``     clk_sample   bank the datapath reads, to the unit
``echo_select``     clk_sample   ``bank_select`` once the old bank has drained
``echo_good``       clk_sample   mirror of ``want_good``
``echo_count``      clk_sample   ``sample_count`` of the last swap
==================  ===========  ================================================

A swap is pending while ``want_select`` differs from ``echo_select``, and a
mark is pending while ``want_good`` differs from ``echo_good``. A bank pair
is confirmed when ``want_select`` equals ``want_good``. The status copy in
``clk_ctl`` (active bank, last good bank) takes the echo values whenever
nothing is pending and the sample domain is not in reset.

``echo_count`` is a 48-bit value that crosses without a synchronizer. It is
written when a swap is applied and is read in ``clk_ctl`` only after
``echo_select`` has changed, which is at least the drain time later, so it
is stable when it is read.

Swap and confirmation
---------------------

A swap runs as follows.

#. The host or the control core writes the inactive bank through the table
   or pulse window and then requests the swap. ``want_select`` changes to
   the inactive bank, together with the swap time of the requesting master
   taken from the events block (a stated count, or as soon as possible).
#. ``bank_sample`` sees the new command and schedules the swap. At the first
   ``sample_strobe`` whose ``sample_count`` is at or past the swap time it
   changes ``bank_select`` and records the swap in the event log.
#. The old bank is still read by samples already in the unit. After the
   drain time, ``echo_select`` takes the new bank and ``echo_count`` holds
   the count of the swap.
#. ``clk_ctl`` sees the echo equal to the command. The new bank is active
   and unconfirmed, and the old bank is the last good one.
#. For a gain table, the firmware writes the confirm command after the next
   valid adaptation block. A pulse pair confirms itself in the first
   ``clk_ctl`` cycle in which its swap has drained and it is not frozen.
   ``want_good`` changes to the active bank, and the sample domain mirrors it
   into ``echo_good``. When that echo arrives the bank pair is confirmed and
   the old bank may be written again.

Nothing measures a pulse, so a confirm command for it would only add a
deadline that no master could be held to. Without it, a second carrier
change one slot after the first could not write its pulse, and a swap
before the confirm would select the pulse from before the first change. A
confirm command to a pulse pair responds with an error. The Murphi models
let the firmware confirm at any step, so a confirm issued at once after the
drain is one of the behaviours already checked.

The drain times are parameters of ``control`` and are derived below. They
must cover the span during which a unit still reads the previous bank after
``bank_select`` changes.

=========  ========================================================  ========
Bank       Span read after the change                                Drain
=========  ========================================================  ========
table      6 cycles (predistorter specification, bank swap)          32
pulse      L + latency samples, 2 x (1024 + 525) = 3098 cycles at    3200
           the longest pulse of 1024 taps
=========  ========================================================  ========

The pulse drain covers any pulse length, so the unit's own
``pulse_bank_in_use`` output is not needed by this logic.

Write permission
----------------

A write through the table or pulse window goes to the bank that is not
``want_select``. It is accepted only when all of the following hold, and
otherwise responds with an error and changes nothing.

* ``clk_ctl`` is not reloading after its own reset, and the sample domain is
  not in reset as seen in ``clk_ctl``.
* No swap and no mark is pending.
* The status copy equals the commands.
* The bank pair is confirmed, so the inactive bank is not the last good one.

A write is checked in the cycle in which the path block takes it, and the
RAM port is driven in the next cycle. No command can change in between,
because the register bus carries one request at a time and the automatic
rollback only ever selects the last good bank, which is never writable.

Freeze and rollback
-------------------

A frozen bank pair refuses swap and confirm requests with an error, and the
datapath goes on with the banks it has. The causes are listed below.

=============================  =============================  ====================================
Cause                          Bank pairs                     Effect
=============================  =============================  ====================================
``observation_valid`` low      gain tables of both paths      freeze, and rollback if unconfirmed
slip (sticky until cleared)    gain tables of both paths      freeze, and rollback if unconfirmed
failed solve (freeze bit)      the pair of its own register   freeze only
=============================  =============================  ====================================

The rollback sets ``want_select`` to ``want_good`` once no swap is pending,
so a swap that is already on its way completes first and is then undone. A
rollback is applied as soon as possible, whatever the event time, because
the count of an earlier swap may lie ahead of a timebase restarted since.
The pulse banks have their own freeze bit and are not frozen or rolled back
by the observation, because the pulse depends only on the carrier set.

The gain tables are zero after configuration, and with no valid observation
since then every gain-table swap is refused. A path therefore sends zero
words until ``observation_valid`` has risen and a table has been swapped in.
The firmware swaps in the identity at its first visit of the path after
that (section "Control core").

Resets
------

The bank state survives every reset except configuration. The effect of
each reset is given below.

=====================  ==========================================================
Reset                  Effect on the bank state
=====================  ==========================================================
``reset_sample``       ``bank_select``, ``echo_select`` and ``echo_good`` are
                       loaded from the synchronized commands in every cycle of
                       the reset, so the datapath starts on the commanded bank.
                       A swap pending at the reset is completed by the load. A
                       drain in progress ends, because the datapath is cleared.
                       ``clk_ctl`` refuses writes, swaps and confirms while it
                       sees the reset. The loaded banks are recorded at count 0.
``reset_ctl``          The commands are kept. The status copy is cleared and
                       reloaded from the echoes once they equal the commands, so
                       a swap or confirm in flight completes first.
both together          Both sides keep their registers, so the banks in use
                       before the reset stay in use.
=====================  ==========================================================

The command registers have no reset, only a configuration value of bank 0.
This differs from the first plan, in which the ``clk_ctl`` copy was cleared
and reloaded from the sample domain. The Murphi runs below show that such a
reload can take an echo that is about to change, and then either changes the
command under a swap in progress or lets a write reach the bank that the
datapath is about to read.

Each bank pair has a ``loaded`` bit in ``clk_ctl``. It is cleared by
``reset_ctl`` and while ``reset_sample`` is seen, and set once the pair's
echoes equal its commands after that. Swaps, confirms and rollbacks never
change it. ``bank_ready`` is the AND of the ``loaded`` bits of all four
pairs. It is given to the system block so that the transmit enables can be
set only once the sample domain has loaded the banks, and a bank command
never mutes the transmitter. A swap or mark pending in a pair is shown in
that pair's status and refuses further commands to it, but leaves
``bank_ready`` high.

Model checking
--------------

The protocol was model-checked with Rumur before and while the RTL was
written. ``make model`` runs the two models and three variants that must
fail, in about 25 s. The results are listed below (run
``runs/murphi-bank-swap``).

======================  ===============================================  =======  ========
Model                   Checks                                           States   Verdict
======================  ===============================================  =======  ========
``bank_swap.m``         ownership, whole banks read, last good bank      2096     pass
                        whole, unexpected command or echo changes,
                        swap completes, clk_ctl returns to service
``bank_pipeline.m``     cycle model of drain, synchronizers and write    84       pass
                        stage at 50 and 80 MHz, no write to a bank in
                        use
planted no drain        echo changed at the swap instead of after the    219      fail
                        drain
planted short drain     drain of 0 cycles against 8 read stages          42       fail
first plan's reload     commands cleared by ``reset_ctl`` and reloaded   203      fail
                        from the echoes
======================  ===============================================  =======  ========

``bank_swap.m`` is the message model. One path and one bank pair is the
smallest size at which requests collide: a firmware write, swap or confirm,
the automatic rollback, the two resets and the crossings all act on the same
two banks. Each synchronizer is a separate variable that takes its source
value after any delay, so skew between bits is covered. A command that
changes while the sample domain is swapping, and an echo that moves away
from its command, are errors. A bank write is two entry writes, each
checked when taken and landing one step later. The firmware requests a swap
only to a bank it has filled since its own reset, or back to the last good
bank, because the hardware cannot tell a complete bank from a partial one.
Liveness is checked as the reachability of an idle state from every state.

``bank_pipeline.m`` is the pipeline model, one ``clk_sample`` cycle per step,
with a ``clk_ctl`` edge in at least one step of any two and never in three
running. It has 8 datapath stages that keep the bank of their sample, two
flip-flops in each synchronizer, the drain counter, and the write stage.
A write reaches a bank still in use when the drain is shorter than the
read span by more than 5 cycles (6 stages with no drain, 8 stages with a
drain of 2). The crossings and the write stage thus give a margin of 5
cycles, which the RTL does not rely on.

The models leave out the second path and the second kind of bank, which
share nothing with the first. They hold no entry data beyond whole or
partial, and have no event queue, log or register reads. The 48-bit
``echo_count`` is not modelled, nor the clock ratio in the message model,
nor metastability beyond a late value, nor a stopped ``clk_sample``.

Decisions taken from the runs
-----------------------------

* Commands survive ``reset_ctl``, and the status copy is reloaded only when
  the echoes equal the commands (first plan's reload fails).
* ``echo_select`` changes only after the drain (planted no drain fails).
* The rollback waits until no swap is pending, because changing the command
  under a swap is an unexpected message in the sample domain.
* The mark echo still gates writes to the old bank, as the first plan asked.
  With the commands kept through ``reset_ctl`` the model finds no fault when
  that gate is removed, so it is a second guard. A testbench check holds the
  echo back with a slow ``clk_sample`` and fails when the gate is removed.

Test plan
---------

Every counterexample, and each reset case of the requirements, has a check
in the unit testbench ``tests/unit/control/tb_control.sv`` (``make
control-test``). They are listed below.

===============================================  ==========================================
Case                                             Check in the testbench
===============================================  ==========================================
planted no drain: rollback during a drain        rollback waits for the swap in flight,
                                                 command stable during the drain
planted short drain: write during the drain      ownership monitor on every RAM write,
                                                 write refused while the pulse drains
first plan's reload: ``reset_ctl`` during a      a swap in flight completes and no write
swap in flight                                   reaches its bank
reported case: confirm, then ``reset_ctl``       a confirm in flight completes and is
before the mark echo                             reloaded as last good, no rollback after
DR-5: reference lost for 5 us during a table     each bank live in turn, writes refused,
write                                            the live bank stays live
``reset_ctl`` during a table write               the write is cut, the status is reloaded,
                                                 no rollback to the half-written bank
rollback after ``reset_sample``, last swap at a  applied at once, not at the old count
count ahead of the restarted timebase
first cycle after ``reset_ctl``                  a table write lands on the inactive bank
first cycle after ``reset_sample``               a staged write is refused or applied once
two pulse swaps one slot apart                   the first confirms itself once drained, the
                                                 next pulse is written at once, and the
                                                 second swap selects it
``bank_ready`` through bank commands and         falls only with a reset, stays high
``reset_sample``                                 while swaps and marks are pending, and is
                                                 low during the sample reset
===============================================  ==========================================

The ownership monitor counts every table or pulse write to a bank that is
selected or was deselected less than the drain time before, and a protocol
monitor counts every command change seen in ``clk_sample`` while a swap is
scheduled or draining. Both must stay at zero.
