.. ============================================================================
.. pins.rst
.. Pin and bank plan
.. ============================================================================

Pins and banks
==============

The device is the LFE5U-85F in CABGA554. Every I/O bank in use runs at
2.5 V. The banks hold the interfaces below.

======  ======  =============================================================
Bank    Side    Contents
======  ======  =============================================================
0       top     oscillator (upper-left PLL input), board reset, SPI clock
                and data, coupler select
1       top     RGMII with the receive clock on a primary clock pin, MDIO,
                PHY reset
3       right   ADC clock (primary clock pin), frame and data pairs, ADC
                SPI select
6       left    reference (lower-left PLL input), DAC 0 pairs, frame,
                transmit enable and SPI select, bit 7 of DAC 1
7       left    DAC 1 clock and data bits 0 to 6, frame, transmit enable and
                SPI select
8       bottom  configuration only
======  ======  =============================================================

The pins used in each bank are counted below. The table is generated from
the pin plan by ``flow/ports.py``.

.. include:: banks_table.rst

True LVDS outputs exist only on A/B pin pairs of the left and right banks.
Each LVDS port is placed on the A (true) pin, and the B pin of the pair
carries the complement. Bank 6 has 12 A/B pairs and bank 7 has 8, so the 18
DAC output pairs use 10 and 8 of them. The ADC pairs are placed on A/B pairs
of bank 3, away from its VREF pin. The single-ended DAC pins use the C and
D pins of the same banks.

The nine ADC input pairs (``adc_clock``, ``adc_frame`` and ``adc_data``) are
terminated on die by the 100-ohm differential resistor of their input
buffers (``DIFFRESISTOR=100``), and the board fits no termination resistor
at these pairs. The DAC output pairs carry no resistor in the FPGA, because an
LVDS line is terminated at its receiver.

The plan is generated and checked by ``flow/pinplan.py`` against the Trellis
pin database of the device. It refuses a pin that is not bonded, is in the
wrong bank, is a VREF pin or is used twice, an LVDS port that is not on the
A pin of a bonded A/B pair in a left or right bank, a clock that is not on
its PLL or primary clock input, and a port bit that is missing. ``make pins``
checks the committed files against it and shows each case of
``tests/cases/pinplan_bad.txt`` refused. ``make ports`` packs the
synthesized design and checks that every port bit sits in an I/O cell on
its planned pin with its planned standard and termination, and that no port
is missing from the plan or added to the design. ``make bitstream`` checks
that the routed configuration sets the resistor on exactly the nine ADC
pairs.

Pin table
---------

Every port bit of ``flagtail_top`` is placed as follows.

.. include:: pins_table.rst
