.. ============================================================================
.. integration.rst : notes for integrating the ternion chip
.. ============================================================================

=================================
ternion-dcds integration notes
=================================

1. Chip
=======

ternion is delivered as a complete chip in the IHP SG13G2 process: one flat
level with its pad ring, seal ring and fill, on a die of about 2,130 um square
with 50 pads. It keeps the pinout of the previous part in the 64-lead ceramic
package, with the ADC bus on the west edge, the result bus on the east edge and
control on the north edge. The pad order and the pad cells are given in the
pad map, and the pins, registers and rules in the interface document.

2. Supplies
===========

The chip has one core supply and one I/O supply, each on its own pads. Their
pads are listed below.

=======  =======  =====  ===================================================
Net      Voltage  Pads   Pads per edge
=======  =======  =====  ===================================================
VDD      1.2 V    5      west 1, east 1, north 1, south 2
VSS      0 V      5      west 1, east 1, north 1, south 2
IOVDD    3.3 V    4      one per edge
IOVSS    0 V      4      one per edge
=======  =======  =====  ===================================================

VDD feeds the logic and the SRAM arrays. The static drop of the on-chip grid
is held to 3% (36 mV) per rail with the pads as the only feed points, so the
drop in the package and the board comes on top of it. ``rst_n`` must be held
low until both supplies and ``clk`` are stable.

3. Pads
=======

Inputs are ``sg13g2_IOPadIn`` cells and outputs ``sg13g2_IOPadOut16mA`` cells,
at the 3.3 V levels of IOVDD. Every output is rated for a load of 10 pF. The
input pads have no pull resistors, so ``test_mode`` and ``scan_en`` must be
tied low on the board for operation. ``spi_miso`` is always driven (low while
``spi_cs_n`` is high), so an SPI bus shared with other targets needs a buffer
that the chip select enables.

4. Clocks
=========

The chip takes three clocks and forwards one. They are listed below.

=========  =========  ==================  =================================================
Clock      Direction  Frequency           Source and use
=========  =========  ==================  =================================================
clk        in         117.5 MHz           board oscillator, core clock, 25 MHz at most in
                                          scan shift
adc_clk    in         50 MHz              ADC board, forwarded with the sample bus, both
                                          edges used
spi_sck    in         20 MHz at most      host, SPI clock
out_clk    out        58.75 MHz           clk divided by two, forwarded with the result bus
=========  =========  ==================  =================================================

The three input clocks are asynchronous to each other. ``clk`` must run for
every register access, because the registers are clocked from it. ``adc_clk``
may stop, and the chip then waits for samples.

5. Reset sequence
=================

The steps after power-up are given below.

+------+----------------------------------------------------+--------------------------------------+
| Step | Action                                             | Result                               |
+======+====================================================+======================================+
| 1    | Apply VDD and IOVDD with rst_n low, spi_cs_n high  |                                      |
|      | and test_mode and scan_en low.                     |                                      |
+------+----------------------------------------------------+--------------------------------------+
| 2    | Start clk, and adc_clk once the ADC board runs.    |                                      |
+------+----------------------------------------------------+--------------------------------------+
| 3    | Hold rst_n low for at least 100 ns with clk        | Every domain with a running clock    |
|      | running, then release it.                          | leaves reset within three of its     |
|      |                                                    | clock edges.                         |
+------+----------------------------------------------------+--------------------------------------+
| 4    | Start the first SPI transaction at least six clk   | The clk side takes SPI requests.     |
|      | cycles (51 ns) after rst_n rises.                  |                                      |
+------+----------------------------------------------------+--------------------------------------+
| 5    | Read ID and STATUS.                                | ID reads 0x7E31 and STATUS 0x0008.   |
+------+----------------------------------------------------+--------------------------------------+

6. Programming sequence
=======================

6.1 First load
--------------

After reset ACQ_EN is 0 and page 0 is active, so the tables are loaded into
page 1 and made active by a swap that takes place at once. The steps are given
below. One SPI burst at 20 MHz moves a word in 0.8 us, so the 1,024 templates
take about 0.8 ms.

+------+----------------------------------------------------+--------------------------------------+
| Step | Action                                             | Result                               |
+======+====================================================+======================================+
| 1    | Write 0x0005 to 0x000B in one burst: IRQ_MASK,     | CONFIG_REFUSED stays 0.              |
|      | SETS_PER_PIXEL, LINE_LENGTH, OVERSCAN_FIRST,       |                                      |
|      | OVERSCAN_LAST, MON_CHANNEL and MON_LINES.          |                                      |
+------+----------------------------------------------------+--------------------------------------+
| 2    | Write the templates, 0x2000 to 0x23FF.             |                                      |
+------+----------------------------------------------------+--------------------------------------+
| 3    | Write the coefficients, 0x1000 to 0x10FF, and the  | Both go to page 1, the shadow page.  |
|      | weights, 0x3000 to 0x33FF.                         |                                      |
+------+----------------------------------------------------+--------------------------------------+
| 4    | Read STATUS and FLAGS.                             | WRITE_BUSY, WRITE_REFUSED and        |
|      |                                                    | WRITE_OVERRUN are 0.                 |
+------+----------------------------------------------------+--------------------------------------+
| 5    | Write COMMAND = 0x0001 (SWAP).                     | ACTIVE_PAGE reads 1 and SWAP_PENDING |
|      |                                                    | 0.                                   |
+------+----------------------------------------------------+--------------------------------------+
| 6    | Write the coefficients and weights again, now to   | Both pages hold valid tables, so     |
|      | page 0.                                            | later updates may change single      |
|      |                                                    | words.                               |
+------+----------------------------------------------------+--------------------------------------+
| 7    | Write FLAGS = 0x1FFF.                              | Every flag is cleared.               |
+------+----------------------------------------------------+--------------------------------------+
| 8    | Write CONTROL = 0x0001 (ACQ_EN).                   | Results follow from the next pixel   |
|      |                                                    | strobe, and positions from the next  |
|      |                                                    | frame strobe.                        |
+------+----------------------------------------------------+--------------------------------------+

6.2 Update during acquisition
-----------------------------

New coefficients and weights are written to the shadow page while acquisition
runs. The steps are given below. Templates have no shadow page, so a template
change needs acquisition stopped: clear ACQ_EN, wait for DP_IDLE, write the
templates and set ACQ_EN again.

+------+----------------------------------------------------+--------------------------------------+
| Step | Action                                             | Result                               |
+======+====================================================+======================================+
| 1    | Write the changed COEF and WEIGHT words.           | They go to the shadow page.          |
+------+----------------------------------------------------+--------------------------------------+
| 2    | Read FLAGS and STATUS.                             | WRITE_REFUSED and WRITE_OVERRUN are  |
|      |                                                    | 0.                                   |
+------+----------------------------------------------------+--------------------------------------+
| 3    | Write COMMAND = 0x0001 (SWAP).                     | SWAP_PENDING reads 1 until the next  |
|      |                                                    | pixel starts.                        |
+------+----------------------------------------------------+--------------------------------------+
| 4    | Poll STATUS until SWAP_PENDING is 0.               | ACTIVE_PAGE has changed, and every   |
|      |                                                    | later pixel uses the new tables.     |
+------+----------------------------------------------------+--------------------------------------+
| 5    | Write the same changes to the new shadow page.     | Both pages match again.              |
+------+----------------------------------------------------+--------------------------------------+

6.3 Noise monitor
-----------------

A monitor run is started with COMMAND.MON_START (0x0002). The host then waits
for FLAGS.MON_DONE, by interrupt if IRQ_MASK bit 11 is set, and reads the 64
words of MON_SUM (0x4000 to 0x403F) in one burst. A run during which
MON_OVERFLOW or STROBE_ERR was set should be discarded.

7. BIST sequence
================

The memory BIST is started over SPI and reports on two pins, so a tester needs
only the SPI pins and ``bist_done`` and ``bist_fail``. The steps are given
below.

+------+----------------------------------------------------+--------------------------------------+
| Step | Action                                             | Result                               |
+======+====================================================+======================================+
| 1    | Write CONTROL = 0x0000.                            | Acquisition stops.                   |
+------+----------------------------------------------------+--------------------------------------+
| 2    | Poll STATUS until DP_IDLE is 1.                    |                                      |
+------+----------------------------------------------------+--------------------------------------+
| 3    | Write COMMAND = 0x0004 (BIST_START).               | BIST_RUNNING reads 1, bist_done is   |
|      |                                                    | low and BIST_REFUSED stays 0.        |
+------+----------------------------------------------------+--------------------------------------+
| 4    | Wait for bist_done to rise, or for                 | The run takes fewer than 6,000 clk   |
|      | FLAGS.BIST_DONE.                                   | cycles (51 us).                      |
+------+----------------------------------------------------+--------------------------------------+
| 5    | Read bist_fail and BIST_RESULT.                    | bist_fail low means that every macro |
|      |                                                    | passed. BIST_RESULT shows which      |
|      |                                                    | macro failed.                        |
+------+----------------------------------------------------+--------------------------------------+
| 6    | Load all tables again as in section 6.1.           | BIST leaves every word at 0.         |
+------+----------------------------------------------------+--------------------------------------+

8. Scan
=======

Full scan uses eight chains. Chain i is shifted in on ``adc_data[i]`` and out
on ``out_data[i]``, and the chain lengths differ by at most 5%. The pins are
set as given below.

=============  ==========  ==========  ===================================================
Phase          test_mode   scan_en     Notes
=============  ==========  ==========  ===================================================
operation      0           0           tied low on the board
shift          1           1           clk at 25 MHz at most, rst_n high
capture        1           0           clk at 25 MHz at most, rst_n high
=============  ==========  ==========  ===================================================

With ``test_mode`` high every domain is clocked from ``clk``, the clock divider
is bypassed and every reset comes straight from ``rst_n``. The SRAM macros are
not in the chains, but the capture registers of their read data are. The
chain order and lengths are taken from the scan-inserted netlist. Test
patterns are not part of the hand-off.

9. Hand-off views
=================

``make views`` builds the views below from the routed chip into
build/ternion/views, each corner's timing model in a session of its own.
The Liberty and SPEF
views are built at the three corners of sign-off: slow (1.08 V, 125 C), typical
(1.2 V, 25 C) and fast (1.32 V, -40 C).

=========  ======================================================  ======================
View       Content                                                 Corners or modes
=========  ======================================================  ======================
GDS        full chip with pad ring, bond pads, seal ring and       one view
           fill, merged with the PDK's cells and macros
LEF        abstract of the chip: outline, pins and blockages       one view
Liberty    timing model of the chip at its pins                    slow, typical, fast
Netlist    scan-inserted Verilog netlist of the routed chip        one view
SPEF       extracted parasitics of the routed chip                 slow, typical, fast
SDC        constraints of the chip                                 func, shift, bist
=========  ======================================================  ======================

The figures measured on these views, and any target that they miss, are
recorded in the run table of the repository.
