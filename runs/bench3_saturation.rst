.. ============================================================================
.. bench3_saturation.rst : testbench runs for SAT and the monitor end
.. ============================================================================

===================================================
bench3: the saturation flag and the monitor's end
===================================================

Byte 0 of each result now carries SAT in bit 6, the OR of every saturation
of the channel's pixel, and the end of a monitor run is bounded (interface
sections 3.1, 6.3 and 6.4). The model computes SAT from the value of each
saturating step before its limit, so a value that only reaches a limit
takes none (commit 1f54b0d). Every run now compares byte 0 whole with the
model: SAT must match and bit 7 must be 0. Four runs were added, and the
test_mode run compares all 64 bytes of its pixel with the model instead of
byte 0 alone (commit c7c15db).

1. New runs
===========

The runs added to ``design.json`` are listed below, with their wall time in
the simulator from a warm build. Each one drives one case alone on one
channel, with the other channels on an identity matrix, zero templates and
unit weights. The hand-worked values stand in the comments of each run and
are checked against the model before any pixel is sent.

==============  ==========================================  ==================================  ======
Run             Drives                                      Checks                              Time
==============  ==========================================  ==================================  ======
sat_corrected   channel 5, M[5][5..8] = 32767, 4, -32768,   SAT on channel 5 in the two         1 s
                -4, so xc_5 = 131072 and -131073 in the     passing pixels only, 0 in the
                last and the first set, and exactly         pixel after each, on the other
                131071 and -131072                          channels and at the exact limits
sat_difference  channel 11, xc_11 = x11 + x12 - x13 - x14   as above for channel 11, and 0      1 s
                (never saturated), T = -2 in set 2 and 3    when the same samples meet a
                in set 1, so d = 131072 and -131073, or     template of 0 (d = 131070)
                exactly 131071 and -131072
sat_result      channel 3, 64 sets, W = -2.0 in sets 0 to   as above for channel 3; d and xc    4 s
                62 and 1.0 in set 63, so the result is      stay within 131070
                -2 S + d_63: 8388608 and -8388609, or
                exactly 8388607 and -8388608
monitor_end     MON_DONE at the irq pin, the bus at its     irq within 64 + 2 cycles of the     6 s
                full rate, overscan columns 2 to 3 and      last overscan sample leaving the
                6 to 7 of 8; then a pause of 200 samples    FIFO; irq low until the set after
                after the last overscan pixel               that pixel is at the pins, also
                                                            through the pause; MON_SUM
==============  ==========================================  ==================================  ======

A set adds at most 2^32 / 2^14 = 2^18 to the result, so the result can
pass its 24-bit range only in pixels of 32 sets or more, and sat_result
runs at 64 sets. Its weights of -2.0 make the result exactly -2 S + d_63,
with S the sum of d over sets 0 to 62, and the last set moves the result by
single LSBs.

2. Before and after
===================

The runs were first made on the RTL without the flag (commit d409930),
where every new SAT check must fail, and again after the merge of the flag
(commit 87c4bf7). The failures before were those expected, for example::

    CHECK FAILED: pixel 2: got ch 5 value 129868 frame 0 line 0 sat 0,
                  expected ch 5 value 129868 frame 0 line 0 sat 1
    CHECK FAILED: pixel 1 of the run, channel 5: SAT 0, expected 1 (value 129868)
    CHECK FAILED: pixel 4 of the run, channel 5: SAT 0, expected 1 (value -132275)
    BENCH FAIL (5 failed checks)

The results of all runs of ``design.json`` are given below.

=====================  =================================  =========
Run                    Before (d409930)                   After
=====================  =================================  =========
sat_corrected          fail, SAT 0 in pixels 1 and 4      pass
sat_difference         fail, SAT 0 in pixels 1 and 5      pass
sat_result             fail, SAT 0 in pixels 1 and 4      pass
sets64                 fail, SAT 0 on channel 1 in all    pass
                       four pixels (random tables)
monitor_end            pass, 56 cycles                    pass, 56
test_mode              pass, 64 bytes                     pass
other nine runs        pass                               pass
=====================  =================================  =========

After the merge the 15 runs also pass in the simulator's Verilator mode and
from ones (``make check-bench-ones``, 15 of 15). Lint in Verilator mode gives
no error, and its only new warnings are two unused ``difference`` outputs
of ``pixel_results``. The workload's figures are unchanged, 50.000 MS/s and
a latency of 21 cycles.

Copies of the RTL made outside the project showed that the other checks
fail as well:

* A flag that is also set at an exact limit (xc, d and result) fails all
  three runs on their two exact-limit pixels only, with SAT 1 where 0 is
  expected.
* A pixel flag that the first set does not clear fails sat_corrected on
  every pixel after the first saturating one (11 failed checks).
* A test_mode model with one sample of set 1 off by one fails with
  ``byte 3 of result 4 is da, model db``.

3. Monitor end
==============

The figure counts core cycles from the low byte of the last overscan sample
at the pins to the rise of irq, less the minimum input path of 3 cycles, as
the workload counts its latency. It bounds the time from that sample
leaving the FIFO to irq from above. irq may follow FLAGS by two cycles
(section 7), so the limit at the pin is 64 + 2. The figures of the four
cases are given below.

========================================  ====================  =======================
Case                                      To the last overscan  To the set that follows
                                          sample (checked)      (not checked)
========================================  ====================  =======================
columns 2 to 3 of 8, 2 lines              56                    18
columns 6 to 7 of 8, 1 line               56                    18
columns 2 to 3, 1 line, 200 gap words     525 (not checked)     18
columns 6 to 7, 2 lines, 200 gap words    526 (not checked)     18
========================================  ====================  =======================

The run prints ``FIGURE monitor_end_cycles 56``. A copy of noise_monitor
that delays MON_DONE by 10 cycles gives 66 and passes, and one that delays
it by 11 gives 67 and fails::

    CHECK FAILED: irq rose 67 cycles after the last overscan sample left the FIFO, limit 66
    FIGURE monitor_end_cycles 67
    BENCH FAIL (2 failed checks)

The run also passes with seeds 2 to 4 and with adc_clk phases of 0.5, 7.9
and 13.3 ns, with figures of 55 and 56.

The bound of 16 cycles after the following set cannot be checked at the
pins. The figure of 18 holds the time that the set's last sample spends
between the pins and the FIFO's output, which nothing bounds. Seeds 3 and 4
and the three phases above give 19 in one or two of the four cases, also
with the bus paused, on an RTL that meets the bound. A probe of the FIFO's
read and of FLAGS, in a copy of the testbench that is not committed, found
MON_DONE in FLAGS 13 cycles after that sample left the FIFO and irq one
cycle later, in all four cases. The sample left the FIFO 6.4 to 7.0 cycles
after its low byte was at the pins, against the 3 that the figure takes off.

4. Not checked
==============

* The 16-cycle bound after the following set, for the reason above. Only
  the order is checked: irq is low when that set's last sample is at the
  pins.
* A MON_DONE up to two cycles late would pass the check if irq followed
  FLAGS by less than its two cycles. A chip that meets 64 cycles with a
  longer input path than 3 cycles could fail it.
* The test_mode comparison asks more than the interface, which declares
  the results of a pixel with a lost sample not valid. It relies on a lost
  sample being simply missing.
* No run drives a saturation in a pixel that races a page swap, or two
  kinds of saturation in one pixel, except as the random tables of sets64
  give them.
* The gate-level runs were not made, since this build holds no netlist
  with the flag.
