.. ============================================================================
.. bench5_resets_monitor_end.rst : lost resets, BIST under soft reset, monitor end
.. ============================================================================

=====================================================================
mutants7 and bench5: lost resets, BIST under soft reset, monitor end
=====================================================================

Release 1.2 left two survivors of the default draw, both lost resets (run
mutants6 in `power2_gated.rst`_). Review finding P3 had no run behind it,
and the simulator runs of the Makefile clocked the chip at 8.52 ns. The
testbench in tb/ now covers all three on the release 1.2 RTL, which is
unchanged. The cases for the new end of a monitor run (interface section
6.4, review finding M1) stand as eco/m1_bench.patch, beside the RTL and
model patch eco/m1_monitor_end.patch.

1. Lost resets
==============

``reset_done`` in the crosstalk array holds off coefficient writes in
reset and in the first cycle after it. Without its reset it stays at 1, and
a coefficient word that waits in the write buffer during a soft reset is
written into the macro during the reset instead of after the release. The
buffer still clears only after the release, so STATUS and FLAGS do not
change. The difference shows when ``rst_n`` comes before the release, since
``rst_n`` clears the buffer. The run resets_data now takes a coefficient of
the page that the next pixels use during a soft reset, once released and
once followed by ``rst_n`` 1.5 us later. The first must reach the results
and the second must not. The mutant fails the second::

    CHECK FAILED: pixel 120: got ch 5 value -89120 frame 1 line 1 sat 0,
                  expected ch 5 value -139906 frame 1 line 1 sat 0

Interface section 9.1 now says that the word waits for the release and that
``rst_n`` before the release drops it. Section 9.2 alone would let a reader
expect a word written 1 us before ``rst_n`` to be kept.

``run_seen`` in the noise monitor cannot be caught at any pin. It is read
only in ``run_over``, which is gated by state ACCUMULATE. The state leaves
IDLE only on a start and enters ACCUMULATE only from WAIT_LINE at a line
begin, and at that edge ``run_seen`` is loaded from ``sample_accept``. A
line begin also opens the unit's clock gate, so that load always happens.
Every value that ``run_over`` reads after a reset was therefore written
after the reset, and the reset value never reaches an output. The proof of
the mutants check stopped at its frame limit without a result, so mutant 90
stays a survivor for this reason. The run resets_data still applies both
resets in the middle of a monitor run, after overscan samples have set
``run_seen``. The run stops without MON_DONE, and a new run gives the
model's sums.

2. BIST under the soft reset
============================

The run bist now starts BIST with SOFT_RESET set and keeps the soft reset
until the end, and then sets and releases the soft reset while a second run
goes on. Both runs pass at the pins (``bist_done`` high, ``bist_fail``
low), in STATUS, in BIST_RESULT (0x3F00) and in FLAGS, in fewer than 6,000
cycles. A coefficient word taken during the soft reset holds the start
back, since the chip refuses BIST_START while WRITE_BUSY is 1. Interface
sections 8 and 10 now list that condition and state that the soft reset
does not hold BIST.

3. Clock period of the simulator runs
=====================================

The kit's cell models set 1 ns / 10 ps, and the RTL and testbench after
them in the file list took it over, so check-latency, check-bench-ones and
macro-reads ran clk at 8.52 ns. The simulator's testbench calls now set a
precision of 100 fs everywhere (tools/sim.mk). Every run of the testbench
measures the period between two rising edges of clk, prints it and fails a
run more than 1 ps off ``+period_ns``. The sign-off's bench runs at 1 ps and
measures 8.5100 ns. Before and after the change::

    clk period 8.5200 ns at the pin
    CHECK FAILED: clk runs at 8.5200 ns, not 8.5106 ns
    ...
    clk period 8.5106 ns at the pin
    ok   latency 21 cycles, limit 32

4. End of a monitor run
=======================

eco/m1_bench.patch replaces the monitor-end cases of the monitor run with
the cases listed below. Each times MON_DONE at ``irq`` against the bound of
section 6.4 that applies, reads STATUS so that the register is sampled
after that bound, and compares the sums with the model. Counts from a
sample leaving the input FIFO take the sample's low byte at the pins less
the minimum input path, which bounds them from above. The table gives each
case and its result on the release 1.2 RTL with the patched model, and on
the RTL of eco/m1_monitor_end.patch.

======================================================  ==============  =====================
Case (line of 8, 4 sets, MON_CHANNEL 9)                 Release 1.2     RTL patch
======================================================  ==============  =====================
full rate, overscan 2 to 3, 2 lines                     pass            pass, 46 and 48
full rate, overscan 6 to 7, 1 line                      pass            pass, 46 and 48
full rate, overscan 6 to 7, end of a 2-line frame       pass            pass, 46 and 48
pause of 200 words after overscan 2 to 3                fail (526)      pass, 46 and 48
pause of 200 words after a 2-line frame                 fail (526)      pass, 46 and 48
ACQ_EN at 0 150 ns after column 7 (last overscan)       fail, no end    pass, 46 and 48
ACQ_EN at 0 150 ns after column 5 of 5 to 7             fail, no end    pass, 31 after write
ACQ_EN at 0 600 ns after column 5 of 5 to 7             fail, no end    pass, 8 after write
ACQ_EN at 0 3 us after column 6 of 5 to 7               fail, no end    pass, 8 after write
frame strobe after column 6 of 5 to 7, full rate        pass            pass, 46 and 49
frame strobe after column 6, 3-word gap                 fail (63)       pass, 47 and 49
frame strobe after column 5, 200-word gap               pass            pass, run waits
frame strobe after column 3, outside overscan           pass            pass, run waits
======================================================  ==============  =====================

The pairs of figures are cycles from the last sample leaving the FIFO
(limit 56 + 2 at ``irq``) and from its completing adc_clk edge (limit
64 + 2). With the ACQ_EN cases the count runs from the write's last SPI bit
(limit 64 + 2). On release 1.2 the run ends only with a later set, so after
a pause it ends with the next frame and after ACQ_EN at 0 not at all. At the
full bus rate the following set comes soon enough for release 1.2 to meet
the bounds, so only the case with a 3-word gap tells the frame strobe rule
apart. The whole monitor run on release 1.2 fails with 118 checks, and the
other eleven runs pass. With the RTL patch all twelve runs pass, also from
ones, and the sign-off's bench passes on the patched copy.

5. Results
==========

The sign-off's checks (``--only design,bench,coverage,mutants``) before
these changes, after the tests of sections 1 to 3, and on the copy in
build/eco/src with both patches applied are given below. The last column
was run with a copy of the configuration whose design is the copy's.

==========================  ==============  ==============  ==================
Check                       dbc91ce         622eb34         2328312, patched
==========================  ==============  ==============  ==================
bench                       12 of 12        12 of 12        12 of 12
mutants, all                29 of 30        30 of 30        30 of 30
mutants, control            19 of 20        19 of 20        19 of 20
lines                       99.578 %        99.578 %        99.579 %
branches                    98.496 %        98.496 %        98.753 %
bench time (s)              not printed     21.6            30.7
==========================  ==============  ==============  ==================

The remaining survivor is mutant 90 in every column. The bench time is
the sum of the twelve runs in the sign-off's simulator, on a loaded
machine for the last column, and stays under the 40 s of design.json.
The patched copy prints monitor_end_cycles 47, monitor_end_capture_cycles
49 and monitor_stop_cycles 30.

6. Not checked, and weak points
===============================

The 16 cycles from the first set of a following line leaving the FIFO are
not checked at the pins, because the pins bound that time only from below.
The monitor run prints the count from the pins (18 and 19) and checks that
STATUS still shows the run before that set is complete. The frame strobe
bound of 12 cycles is judged from the bus spacing, and a gap within a cycle
of it is not used. The ACQ_EN cases keep the bus paused after the cut
pixel, because the sums of a dropped overscan pixel are unspecified. The
monitor cases call the model's ``pixel_done`` and ``acquisition_stopped``,
so eco/m1_bench.patch builds only together with the model of
eco/m1_monitor_end.patch.

The soft reset row of the write buffer in section 9.1 states what release
1.2 does. Read from section 9.2 alone, a word that waits through a soft
reset for more than 1 us before ``rst_n`` would count as written, and the
chip drops it. With the RTL patch a run cut by ACQ_EN ends once the array
and the weighting unit hold no set, which can come before STATUS.DP_IDLE
reads 1, since DP_IDLE also waits for the result queue. Section 6.4 names
DP_IDLE there, and no case checks the order of the two. The run resets_data
cannot catch mutant 90 (section 1).

.. _power2_gated.rst: power2_gated.rst
