.. ============================================================================
.. bench9_completing_edge.rst : samples at their completing edge, flags by event
.. ============================================================================

=========================================================
bench9: a sample enters the FIFO at its completing edge
=========================================================

Two defects of the release 1.8 RTL were found at the pins and mended
together for release 1.9. Testbench cases for both went in first (commit
04eb3d0) and fail on the release 1.8 RTL, and the mend (commit 1ec0a29)
passes them and every earlier run. Run bench9 is the testbench of
04eb3d0 on the release 1.8 RTL, run by itself and by the sign-off
command's bench check, and run bench10 that check on the mended RTL, both
in the project's home.

1. Cause and fix
================

adc_rx registered a completed sample at its completing rising edge of
adc_clk, and the input FIFO wrote it into a row and advanced the write
pointer only at the next rising edge. Every sample thus waited one adc_clk
period in adc_rx, and while adc_clk was stopped the pixel's last sample
stayed there: no results left, a pixel was dropped when ACQ_EN was cleared
meanwhile, and MON_DONE came only once adc_clk ran again. adc_rx now keeps
only its falling-edge stage. The FIFO's row registers take the held high
byte, the strobes and the low byte from the pads at the completing edge,
which also advances the write pointer (plan section 7.1).

FIFO_OVERFLOW and MON_OVERFLOW were set from levels that hold until the
data path reset and the next MON_START, so a write of 1 was undone in the
next cycle. Setting each flag on the rise of its level, as the release 1.8
stand-in change of the metal-only stage did, would clear once but miss
every later event. The FIFO's write side now reports each lost sample by a
toggle through the synchronizer, and waits for the clk side's acknowledge
before it sends the next, so that no report is missed while clk is
stopped. The monitor sends one pulse per saturating addition. The other
flag sources were read and are one-cycle pulses already.

2. Cases and lines
==================

The cases were added to three runs, since the specification allows at most
12 (strobes: adc_clk stopped high, stopped low, stopped with ACQ_EN
cleared 500 ns after the last sample, at 1 MHz, and clk stopped for 3 us
twice with a clear between; monitor: adc_clk stopped after the run's last
sample; saturation: a monitor run whose sums saturate from line 61 of 62,
cleared during the run and after it). On the release 1.8 RTL (run bench9)
the strobes run fails 10 checks, the monitor run 3 and the saturation run
3, for example::

    adc_clk stopped high after a pixel: no channel-0 result 2008 ns after the edge that completed the pixel
    adc_clk at 1000 ns: channel 0 left 135.5 cycles after the edge that completed the pixel, limit 40
    four pixels after FIFO_OVERFLOW was cleared: register 0004 reads 0004, expected 0000 (mask ffff)
    irq rose 282 cycles after the capture of the last overscan sample, limit 66
    MON_OVERFLOW cleared after the saturating monitor run: register 0004 reads 0200, expected 0000 (mask ffff)

On the mended RTL every run passes (run bench10)::

    channel 0 of pixel 17 left 18.3 cycles after the edge that completed the pixel
    channel 0 of pixel 20 left 18.8 cycles after the edge that completed the pixel
    irq 44 cycles after the last overscan sample left the FIFO, 46 after its capture
    PASS  bench        17 of 17 items passed, 552 s

The halves of the flag cases that need a later event to set the flag again
pass on the release 1.8 RTL too, since its flags were set again after any
clear. They fail a design that sets a flag on the rise of a level only.

3. Figures
==========

The figures of the two RTL versions are given below, from the runs named
above.

+----------------------------------------------+------------------------+------------------------+
| Figure                                       | Before (1e4ca8e)       | After (1ec0a29)        |
+==============================================+========================+========================+
| Channel 0 after the completing edge, adc_clk | none within 2,008 ns;  | 18.3, 18.9 and 18.2    |
| stopped high, low, and stopped with ACQ_EN   | 16 of 16 results       | cycles; 16 of 16       |
| cleared 500 ns later                         | missing, and lost with | results                |
|                                              | ACQ_EN cleared         |                        |
+----------------------------------------------+------------------------+------------------------+
| Channel 0 after the completing edge at an    | 135.5 cycles           | 18.8 cycles            |
| adc_clk of 1 MHz                             |                        |                        |
+----------------------------------------------+------------------------+------------------------+
| MON_DONE after the last overscan sample,     | irq 282 cycles after   | 46 cycles              |
| adc_clk stopped after it                     | its capture            |                        |
+----------------------------------------------+------------------------+------------------------+
| FLAGS after a clear of FIFO_OVERFLOW and     | 0004, irq high         | 0000, irq low          |
| four pixels                                  |                        |                        |
+----------------------------------------------+------------------------+------------------------+
| FLAGS after a clear of MON_OVERFLOW after    | 0200, irq high         | 0000, irq low          |
| the run                                      |                        |                        |
+----------------------------------------------+------------------------+------------------------+
| A later loss or saturation after the clear   | flag set               | flag set               |
+----------------------------------------------+------------------------+------------------------+
| Latency figure (workload)                    | 21 cycles              | 18 cycles              |
+----------------------------------------------+------------------------+------------------------+
| Monitor end from the FIFO, from the capture  | 47, 49 cycles          | 44, 46 cycles          |
+----------------------------------------------+------------------------+------------------------+
| Monitor end after ACQ_EN cleared, next line, | 29, 19, 21 cycles      | 26, 17, 18 cycles      |
| dropped pixel                                |                        |                        |
+----------------------------------------------+------------------------+------------------------+
| All 12 runs at RTL, as the sign-off timed    | 75 s (old testbench)   | 102 s                  |
| them                                         |                        |                        |
+----------------------------------------------+------------------------+------------------------+

4. Not checked here
===================

The cases ran on the RTL only in these runs. The netlist, the timing runs
and the sign-off are in runs/lay19_tree_slew.rst. The testbench's 12 runs
take more than the 40 seconds that the sign-off names as a note, and the
saturation run's monitor case is left out of the timing runs, whose
time-out it exceeds.
