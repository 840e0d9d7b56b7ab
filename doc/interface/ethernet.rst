.. ============================================================================
.. ethernet.rst
.. Ethernet frame bodies, MAC and carrier FIFO registers
.. ============================================================================

Ethernet frame bodies
=====================

A frame is addressed to the FPGA when its destination address is the FPGA's
own address (registers ``mac_high`` and ``mac_low``) or broadcast, and its
EtherType is ``0x88B5``. Other frames are counted as ignored and have no
effect. Offsets below count from the first payload byte, after the EtherType,
so the body of every type starts at offset 4 behind the common header. All
fields are big endian. Frames shorter than 64 bytes are padded with zeros by
the sender, and the padding is never read.

A frame of a known type whose version is not 1, whose counts do not fit in the
frame, or whose fields are out of range is counted as malformed and has no
effect. A register response received by the FPGA is malformed.

Symbol block
------------

A symbol block (type ``0x01``) carries consecutive symbols of one carrier.
Its body is given in the table below.

========  ==========  ========================================================
Offset    Size        Field
========  ==========  ========================================================
4         1           path, 0 or 1
5         1           carrier, 0 to 7
6         2           ``sample_epoch`` that the stamp refers to
8         4           stamp, the ``symbol_count`` of the first symbol
12        1           symbol count n, 1 to 255
13        1           reserved, 0
14        ceil(n/4)   dibits, four per byte, the first symbol in bits 7:6
========  ==========  ========================================================

The placement rules are given in the specification, section "Carrier
FIFOs".

Register request and response
-----------------------------

A register request (type ``0x02``) carries a list of operations, executed
one at a time in the order of the list. Its body is given in the table
below, with k counting operations from 0.

==========  ====  ==========================================================
Offset      Size  Field
==========  ====  ==========================================================
4           1     operation count n, 1 to 128
5           1     reserved, 0
6 + 8k      1     command: ``0x01`` read, ``0x02`` write
7 + 8k      3     byte address on the register bus, bits 1:0 zero
10 + 8k     4     write data, ignored by a read
==========  ====  ==========================================================

Every request is answered by one register response (type ``0x03``), sent to
the source address of the request, from the FPGA's own address, with the
request's sequence number. The response has the same layout with the fields
below in place of the command and the write data.

==========  ====  ==========================================================
Offset      Size  Field
==========  ====  ==========================================================
6 + 8k      1     status of operation k, see the next table
7 + 8k      3     address, as requested
10 + 8k     4     read data, zero for a write or any status other than 0
==========  ====  ==========================================================

The status values are listed below.

======  ==========  ==========================================================
Value   Name        Meaning
======  ==========  ==========================================================
0       done        the register bus answered without error
1       bus error   the register bus answered with ``response_error``
2       refused     unknown command or address not word aligned, not issued
3       timeout     no answer within 65,536 ``clk_eth`` cycles, for example
                    across a reset of ``clk_ctl``; the operation may or may
                    not have taken effect
======  ==========  ==========================================================

A request is executed only when the response to the previous request has
left the transmitter, so responses leave in the order of their requests.
Operations from Ethernet and from the control core meet on the register bus
under the arbiter rules of section "Register bus".

Status report
-------------

A frame of type ``0x04`` received by the FPGA is a status request, and its
body is ignored. It is answered with a status report of type ``0x04``, sent
to the requester with the request's sequence number. The report body is
given below.

==========  ====  ==========================================================
Offset      Size  Field
==========  ====  ==========================================================
4           1     counter count, 11
5           1     reserved, 0
6 + 4k      4     MAC counter k, in the order of the registers at ``0x040``
==========  ====  ==========================================================

MAC registers
=============

The Ethernet MAC block at base ``0x001000`` holds the registers below. The
address registers reset to the locally administered address
``02:46:4C:54:44:00``.

=========  ===================  ======  ==============  ========================================
Offset     Name                 Access  Reset           Meaning
=========  ===================  ======  ==============  ========================================
``0x000``  ``mac_high``         RW      ``0x0246``      own address bits 47:32 in bits 15:0
``0x004``  ``mac_low``          RW      ``0x4C544400``  own address bits 31:0
``0x008``  ``phy_control``      RW      0               bit 0 holds ``phy_reset_n`` low
``0x040``  ``frames_good``      RO      0               frames with a good FCS and length
``0x044``  ``fcs_errors``       RO      0               frames with a bad FCS
``0x048``  ``runts``            RO      0               frames shorter than 64 bytes
``0x04C``  ``oversize``         RO      0               frames longer than 1522 bytes
``0x050``  ``dropped``          RO      0               receive error, no buffer or descriptor
                                                        space, or cut by a ``clk_eth_rx`` reset
                                                        after its start delimiter
``0x054``  ``ignored``          RO      0               good frames for another address or
                                                        EtherType
``0x058``  ``malformed``        RO      0               good frames addressed here with a bad
                                                        body
``0x05C``  ``symbol_blocks``    RO      0               symbol blocks handed to the carrier
                                                        FIFOs
``0x060``  ``requests``         RO      0               register requests executed, each counted
                                                        before its operations run, so a read in
                                                        the request includes it
``0x064``  ``status_requests``  RO      0               status requests answered, each counted
                                                        before its report is built, so the
                                                        report includes it
``0x068``  ``frames_sent``      RO      0               responses and reports sent
=========  ===================  ======  ==============  ========================================

Each received frame is counted once. A frame that was dropped is not also
counted as a runt, a runt not as oversize, and an oversize frame not as an
FCS error. A frame cut by a ``clk_eth_rx`` reset after its start delimiter
adds exactly 1 to ``dropped``, however long the reset lasts. A frame whose
last byte has been received before the reset is counted by its verdict. A
frame whose start delimiter arrives while the reset is asserted is in no
counter, and one whose preamble alone the reset cuts is received when a
preamble byte and its delimiter follow the release. Counters are 32 bits wide, wrap,
and are cleared by ``reset_eth``.
A write to a read-only register or to an unlisted offset responds with an
error and changes nothing. A new address applies to frames decided after the
write, so the response to the request that writes it leaves from the new
address.

``phy_reset_n`` is driven from a ``clk_eth`` flip-flop. It falls with
``board_reset_n`` or the loss of the Ethernet PLL lock, even while ``clk_eth``
is stopped, and rises 1,250,000 ``clk_eth`` cycles (10 ms) after both have
returned and the release has passed its two synchronizer edges. The length
is an assumed figure, because common gigabit PHYs ask for a reset pulse of up
to 10 ms after their supplies and clock are stable, and it must be checked
against the data sheet of the PHY fitted. After that, ``phy_reset_n`` is low
while ``phy_control`` bit 0 is 1, from one ``clk_eth`` cycle after the
register takes the write to one cycle after it is cleared, so the host sets
the length of such a pulse. While the PHY is held, no frame passes it, so
the bit can only be cleared by a master that does not use the link or by
a reset of the Ethernet domain. The timed ``clk_eth`` reset (``reset_hold`` bit 2)
leaves the PHY alone. ``phy_reset_n`` stays high through it, and it returns
``phy_control`` to 0. The bench-clocked build (``FLAGTAIL_SIM``) counts 1,250
cycles (10 us) in place of 1,250,000, and the Ethernet unit testbench 125.

Carrier FIFO registers
======================

Each transmit path block holds the carrier FIFO registers below at offset
``0x0100`` from its base. The writer status is the same in both blocks.

===============  ===================  ======  ============================================
Offset           Name                 Access  Meaning
===============  ===================  ======  ============================================
``0x100``        ``writer_status``    RO      bit 0 store ready for blocks, bits 31:16
                                              ``sample_epoch`` seen by the writer
``0x104``        ``blocks_written``   RO      blocks placed in the store
``0x108``        ``old_epoch``        RO      blocks dropped for an old epoch
``0x10C``        ``late``             RO      blocks dropped as late
``0x110``        ``ahead``            RO      blocks dropped as 2048 or more ahead
``0x114``        ``refused``          RO      blocks dropped while the store was flushed
``0x140``        ``reader_status``    RO      bit 0 reader valid
``0x144``        ``read_position``    RO      stamp of the next symbol to be read
``0x160 + 4c``   ``gaps``             RO      ticks at which carrier c had no symbol
===============  ===================  ======  ============================================

The block counters at ``0x104`` to ``0x114`` count blocks of this path and
are cleared by ``reset_eth``. The reader registers are cleared by
``reset_sample``. Every register is read only, and counters are 32 bits wide
and wrap. Offsets ``0x100`` to ``0x13F`` answer from ``clk_eth`` and
``0x140`` to ``0x17F`` from ``clk_sample``, so a read of either group while
its domain is in reset responds at once with an error. Any other offset of
the window ``0x0100`` to ``0x03FF`` responds with an error.
