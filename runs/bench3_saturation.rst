.. ============================================================================
.. bench3_saturation.rst : testbench runs for SAT and the monitor end
.. ============================================================================

==============================================================
bench3 and bench4: the saturation flag and the monitor's end
==============================================================

Byte 0 of each result now carries SAT in bit 6, the OR of every saturation
of the channel's pixel, and the end of a monitor run is bounded (interface
sections 3.1, 6.3 and 6.4). The model computes SAT from the value of each
saturating step before its limit, so a value that only reaches a limit
takes none (commit 1f54b0d). Every run now compares byte 0 whole with the
model: SAT must match and bit 7 must be 0. The test_mode run compares all
64 bytes of its pixel with the model instead of byte 0 alone (commit
c7c15db).

Four runs were first added for SAT and the monitor end (sat_corrected,
sat_difference, sat_result and monitor_end). The sign-off accepts at most
12 runs in ``design.json``, so they were then folded into two (commit
c99c854, run bench4). The run saturation holds the three SAT cases, and
the run monitor ends with the four monitor-end cases. Interface section
6.4 also bounds the end of a monitor run from the adc_clk edge that
captures the following set, and the monitor run checks that bound at the
pins (commit fd24527).

These commits changed model/, tb/ and design.json on a branch that also
held the RTL with the flag. Release 1.1 keeps the release 1.0 testbench in
place, and the changes stand as eco/sat_bench.patch, which make applies to
the copy in build/eco/src with the RTL patch (plan section 13).

1. Runs
=======

The saturation run drives its three cases in sequence. Before each case
acquisition stops, the line is configured again and the tables are loaded
afresh: an identity matrix, zero templates and unit weights on every
channel, then the case's own words. The pages swap before the first pixel.
Each case drives one channel alone, and its hand-worked values stand in its
comments and are checked against the model before any pixel is sent.

The monitor run first checks a monitor run of its own over two frames, and
then runs the four monitor-end cases. Each case configures the line again
and keeps the random tables already on the active page.

The cases are listed below.

==============  ===========  ==========================================  ==================================
Case            Run          Drives                                      Checks
==============  ===========  ==========================================  ==================================
sat_corrected   saturation   channel 5, M[5][5..8] = 32767, 4, -32768,   SAT on channel 5 in the two
                             -4, so xc_5 = 131072 and -131073 in the     passing pixels only, 0 in the
                             last and the first set, and exactly         pixel after each, on the other
                             131071 and -131072                          channels and at the exact limits
sat_difference  saturation   channel 11, xc_11 = x11 + x12 - x13 - x14   as above for channel 11, and 0
                             (never saturated), T = -2 in set 2 and 3    when the same samples meet a
                             in set 1, so d = 131072 and -131073, or     template of 0 (d = 131070)
                             exactly 131071 and -131072
sat_result      saturation   channel 3, 34 sets, W = -2.0 in sets 0 to   as above for channel 3; d and xc
                             32 and 1.0 in set 33, so the result is      stay within 131070
                             -2 S + d_33: 8388608 and -8388609, or
                             exactly 8388607 and -8388608
monitor end     monitor      MON_DONE at the irq pin, the bus at its     irq within 64 + 2 cycles of the
                             full rate, overscan columns 2 to 3 and      last overscan sample leaving the
                             6 to 7 of 8; then a pause of 200 samples    FIFO at full rate; irq within
                             after the last overscan pixel               24 + 2 cycles of the capture of
                                                                         the following set, and low at
                                                                         that edge, in all four cases;
                                                                         MON_SUM
==============  ===========  ==========================================  ==================================

A set adds at most 2^32 / 2^14 = 2^18 to the result, so the result can
pass its 24-bit range only in pixels of more than 32 sets. sat_result ran
at 64 sets until commit bb7c5de and now runs at 34, whose tables need 960
fewer SPI words. Its weights of -2.0 make the result exactly -2 S + d_33,
with S the sum of d over sets 0 to 32, and the last set moves the result
by single LSBs. The values of S and of the accumulator are those of the
64-set form, and a quiet pixel now gives 26000 instead of 50000.

2. Before and after the flag
============================

The runs were first made on the RTL without the flag (commit d409930),
where every new SAT check must fail, and again after the merge of the flag
(commit 87c4bf7), both under the 15 run names of that time. The failures
before were those expected, for example::

    CHECK FAILED: pixel 2: got ch 5 value 129868 frame 0 line 0 sat 0,
                  expected ch 5 value 129868 frame 0 line 0 sat 1
    CHECK FAILED: pixel 1 of the run, channel 5: SAT 0, expected 1 (value 129868)
    CHECK FAILED: pixel 4 of the run, channel 5: SAT 0, expected 1 (value -132275)
    BENCH FAIL (5 failed checks)

The results are given below, with those of the 12 runs after the fold
(commit bb7c5de).

=====================  =================================  =========  ============================
Run                    Before (d409930)                   After      After the fold (bb7c5de)
=====================  =================================  =========  ============================
sat_corrected          fail, SAT 0 in pixels 1 and 4      pass       saturation: pass
sat_difference         fail, SAT 0 in pixels 1 and 5      pass
sat_result             fail, SAT 0 in pixels 1 and 4      pass
sets64                 fail, SAT 0 on channel 1 in all    pass       pass
                       four pixels (random tables)
monitor_end            pass, 56 cycles                    pass, 56   monitor: pass, 56 and 21
monitor                pass                               pass
test_mode              pass, 64 bytes                     pass       pass
other eight runs       pass                               pass       pass
=====================  =================================  =========  ============================

After the fold the 12 runs also pass from ones (``make check-bench-ones``,
12 of 12) and in the simulator's Verilator mode. The sign-off's design and
bench checks pass on commit bb7c5de (section 4). Lint in Verilator mode
gives no error, and the warnings of the testbench and the model are the
same as before the fold. The workload's figures are unchanged, 50.000 MS/s
and a latency of 21 cycles.

Copies of the RTL made outside the project showed that the other checks
fail as well:

* A flag that is also set at an exact limit (xc, d and result) fails each
  case on its two exact-limit pixels only, with SAT 1 where 0 is expected.
  The folded saturation run fails in all three cases (15 failed checks),
  sat_result at 34 sets included.
* A pixel flag that the first set does not clear fails sat_corrected on
  every pixel after the first saturating one, and the folded run with 58
  failed checks.
* A test_mode model with one sample of set 1 off by one fails with
  ``byte 3 of result 4 is da, model db``.

3. Monitor end
==============

The testbench times the end of a monitor run at the irq pin in two ways.
The first count runs from the low byte of the last overscan sample at the
pins to the rise of irq, less the minimum input path of 3 cycles, as the
workload counts its latency. It bounds the time from that sample leaving
the FIFO to irq from above, and is checked at full rate only. The second
count runs from the adc_clk rising edge that captures the last sample of
the following set (the edge after its low byte, section 2.1) to the rise
of irq. It is checked in all four cases, and irq must still be low at that
edge. irq may follow FLAGS by two cycles (section 7), so the limits at the
pin are 64 + 2 and 24 + 2.

The figures of the four cases in the monitor run are given below.

========================================  ====================  ========================
Case                                      From the last         From the capture of the
                                          overscan sample       following set
========================================  ====================  ========================
columns 2 to 3 of 8, 2 lines              56                    20
columns 6 to 7 of 8, 1 line               56                    20
columns 2 to 3, 1 line, 200 gap words     526 (not checked)     20
columns 6 to 7, 2 lines, 200 gap words    526 (not checked)     21
========================================  ====================  ========================

The run prints ``FIGURE monitor_end_cycles 56`` and
``FIGURE monitor_end_following_cycles 21``. With seeds 2 to 4 and adc_clk
phases of 0.5, 7.9 and 13.3 ns the figures are 55 or 56 and 20 or 21.
A probe of the FIFO's read and of FLAGS, in a copy of the testbench that is
not committed, had found MON_DONE in FLAGS 13 cycles after the sample left
the FIFO and irq one cycle later, so FLAGS is set about 19 cycles after the
capture, within the 24.

Copies of noise_monitor that delay MON_DONE, made outside the project, gave
the results below. The delays of 10 and 11 cycles were run before the
fold, on the run monitor_end.

=====  ===================  ===========================  ======================
Delay  From the last        From the capture of the      Result
       overscan sample      following set
=====  ===================  ===========================  ======================
5      61                   25, 25, 25, 26               pass
6      62                   26, 26, 26, 27               fail, 1 check
7      63                   27, 27, 27, 28               fail, 4 checks
10     66                   not counted                  pass
11     67                   not counted                  fail, 2 checks
=====  ===================  ===========================  ======================

The new bound thus catches a delay of 6 cycles, which the 64-cycle check
lets pass. The failure at a delay of 6 was::

    CHECK FAILED: irq rose 27 cycles after the capture of the set that follows, limit 26
    FIGURE monitor_end_cycles 62
    FIGURE monitor_end_following_cycles 27
    BENCH FAIL (1 failed checks)

4. Run time
===========

Folding saves the start of three runs, and the monitor-end cases no longer
load random tables of their own but only configure the line. The command
``signoff run signoff/ternion.toml --only design,bench`` on commit bb7c5de
passed both checks, with ``bench/runs: 12 runs (at most 12)`` and 17 of 17
bench items, and gave ``rtl_simulation_s`` 22.818 for the 12 runs
together. ``design.json`` allows the testbench 40 s, which the sign-off
applies to all runs together. The wall time of each run in the sign-off's
build, from its logs, is given below with the simulated time that the
testbench prints.

=============  ===============  =========
Run            Simulated (us)   Wall (s)
=============  ===============  =========
workload       422.8            1.14
sets64         1950.1           4.62
swaps          1587.2           3.35
resets_spi     312.1            0.87
resets_data    730.8            1.87
bist           428.0            0.65
monitor        1059.1           1.81
spi            195.6            0.55
strobes        453.3            1.26
test_mode      367.1            0.98
bist_fault     58.2             0.15
saturation     1988.0           5.57
total          9552.3           22.82
=============  ===============  =========

The 15 runs before the fold took 11785.5 us of simulated time (monitor 607.1
and monitor_end 1819.8, the three SAT runs 2853.4 with sat_result at 64
sets). The sign-off's build was not run on them. One after another in the
simulator's Verilator mode, on a shared machine, the 15 runs took 44 to
49 s and the 12 runs 33 to 39 s. The longest run is saturation, 5.6 s in
the sign-off's build. From ones it takes 21 s in the simulator's own mode,
and ``make check-bench-ones`` takes about 2 minutes for all 12.

5. Not checked
==============

* The 16-cycle bound from the following set leaving the FIFO, because the
  time that the set's last sample spends between the pins and the FIFO's
  output shows nowhere at the pins. The 24-cycle bound from its capture
  is checked instead.
* A MON_DONE up to two cycles late would pass both checks if irq followed
  FLAGS by less than its two cycles. A chip that meets 64 cycles with a
  longer input path than 3 cycles could fail the first check.
* The test_mode comparison asks more than the interface, which declares
  the results of a pixel with a lost sample not valid. It relies on a lost
  sample being simply missing.
* No run drives a saturation in a pixel that races a page swap, or two
  kinds of saturation in one pixel, except as the random tables of sets64
  give them.
* The gate-level runs were not made, since this build holds no netlist
  with the flag.
