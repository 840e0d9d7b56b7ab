.. ============================================================================
.. register_bus.rst
.. Register bus, arbiter and block decoder
.. ============================================================================

Register bus
============

The register bus in ``clk_ctl`` carries one request at a time from two
masters to ten blocks, with the ports of the interface description.
Master 0 is the control core and master 1 the Ethernet bridge. The bus
tells the blocks which master made the request, so that the events block
and the RAM windows can keep a copy of the event time and of the I word for
each master.

Arbitration
-----------

The bus takes a request when it is idle. If both masters offer a request in
the same cycle, the master that was not served last goes first, and the
other is served after the first response. After ``reset_ctl`` the Ethernet
bridge counts as served last, so the control core would go first. A transfer
takes the steps below.

==========  =============================================================
Cycle       Action
==========  =============================================================
0           request taken, block decoded and checked
1           request offered to the block until it is taken
2 or later  wait for the block's response
last        ``response_valid`` to the master that made the request
==========  =============================================================

A block of ``control`` takes a request in cycle 1 and answers a register in
``clk_ctl`` in cycle 2, so the master has the response in cycle 3. Staged
writes, sample-domain reads, table read-back and forwarded requests take
longer.

Decoding
--------

The blocks are decoded from the address as listed below. Slaves 0 to 3 and
9 are outside ``control`` and have their own ports.

======  ============  ============  ============================================
Slave   Base          Mask          Block
======  ============  ============  ============================================
0       ``0x000000``  ``0xFFFF00``  system
1       ``0x000100``  ``0xFFFF00``  clock monitors and transmit enable
2       ``0x000200``  ``0xFFFF00``  SPI master, MDIO master from ``0x000280``
3       ``0x001000``  ``0xFFF000``  Ethernet MAC and frame counters
4       ``0x002000``  ``0xFFF000``  events and timebase
5       ``0x010000``  ``0xFF0000``  transmit path 0
6       ``0x020000``  ``0xFF0000``  transmit path 1
7       ``0x030000``  ``0xFF0000``  observation receiver and alignment
8       ``0x040000``  ``0xFF0000``  capture buffers and correlator
9       ``0x050000``  ``0xFF0000``  core control block
======  ============  ============  ============================================

Slave 9 is connected through block port 4 when the parameter ``BLOCKS`` is
5. With ``BLOCKS`` at 4 its ``block_available`` is held low, so a request to
``0x05xxxx`` responds with an error in cycle 1, as for a block in reset.

Error responses
---------------

A request completes with ``response_error`` high and zero read data in the
cases below.

===============================================  ================================
Case                                             When the response comes
===============================================  ================================
address outside every block                      cycle 1
address with bits 1:0 not zero                   cycle 1
block outside ``control`` with its
``block_available`` low (domain in reset)        cycle 1
unmapped address inside a block                  from the block
write refused by the bank state                  from the block
sample domain in reset, for a staged write or
a sample-domain read                             from the block, in cycle 3
no response from the block                       after 1024 cycles of waiting
===============================================  ================================

A block outside ``control`` must answer within 1024 cycles, because an
answer that comes after the timeout would be taken for the next request to
that block. The blocks of ``control`` give up after 512 cycles themselves.

Resets
------

``reset_ctl`` returns the bus and the blocks of ``control`` to idle. A
transfer in progress is lost without a response, so a master in another
clock must see ``reset_ctl`` and abandon its request. The first request
offered after the release is taken in the first cycle.

Unit ports
----------

The register bus, the events block, the path blocks and the bank state are
one unit, ``control``. Its ports in ``clk_ctl`` are listed below by group,
with the width of one instance. The ports in ``clk_sample`` are given in
section "Events and shadow registers".

============================  ==========  ====================================================
Ports                         Width       Meaning
============================  ==========  ====================================================
``master_*``                  2 masters   bus ports of the two masters
``block_*``                   4 or 5      bus ports of the system, monitor, SPI, Ethernet and
                              blocks      core control blocks, with ``block_available`` low
                                          while a block's domain is in reset
``fifo_*``                    2 paths     bus ports forwarding path offsets ``0x0100`` to
                                          ``0x03FF`` to the carrier FIFO status
``observation_valid``         1           observation usable, from the crossing monitor
``slip``                      1           observation slip seen, level or strobe
``sample_epoch``              16          to the carrier FIFOs
``bank_ready``                1           every bank pair loaded since the last reset,
                                          to the transmit enables
``table_write``, ``table_*``  per path    predistorter table port, data held with the strobe
``table_read``                per path    read strobe, data expected 2 cycles later on
                                          ``table_read_i`` and ``table_read_q``
``pulse_write``, ``pulse_*``  per path    peak cancellation pulse port
============================  ==========  ====================================================

The parameters are ``TAPS`` (3 or 4), ``TABLE_READ_LATENCY`` (2),
``TABLE_DRAIN_CYCLES`` (32), ``PULSE_DRAIN_CYCLES`` (3200),
``SHADOW_READ_LATENCY`` (1) and ``BLOCKS`` (4 or 5). The ``slot_boundary``
input gives the count read as ``slot_count`` in the events block.

The top level builds ``control`` with ``BLOCKS`` at 5 and
``SHADOW_READ_LATENCY`` at 8, the latency of the observation path.
