.. ============================================================================
.. bench6_registered_monitor_end.rst : the monitor's registered run-end terms
.. ============================================================================

===============================================================
bench6 and mutants8: the monitor's registered run-end terms
===============================================================

Commit 465e810 takes the two run-end inputs of the noise monitor through a
register on the free-running clock (``following_held`` and ``idle_held`` in
rtl/noise_monitor.sv), so that a change of the release 1.3 layout can carry
them on spare flops across u_coef_a. The monitor reads the
following-overscan term one cycle after the crosstalk array gives it, and
the idle term ends a run one cycle later. Interface section 6.4 is restated
for both, the testbench holds the new frame strobe bound, and a checker
bound into the RTL compares each registered term with its source at every
read. The RTL is unchanged.

1. Bounds
=========

The monitor reads the following-overscan term with the MON_CHANNEL sample
of an overscan pixel's last set, 11 + MON_CHANNEL cycles after that pixel's
last sample was popped (16 at MON_CHANNEL 5 and 20 at 9 in the checker's
counts). The register makes that term the value of the cycle before, so a
frame strobe must be at the FIFO head by 10 + MON_CHANNEL cycles to end the
run with the last set. The bounds of section 6.4 before and after the
change are given below, with what checks each.

=============================================  ================  ================  ================================
Bound of section 6.4                           Before            After             Checked by
=============================================  ================  ================  ================================
Frame strobe at the head ending the last set   11 + MON_CHANNEL  10 + MON_CHANNEL  pins, sweep and checker
Run end after ACQ_EN, with no set in flight    same cycle        one cycle later   checker
MON_DONE after the ACQ_EN write                64 cycles         64 cycles         pins (30)
MON_DONE after the last sample left the FIFO   56 cycles         56 cycles         pins (47)
MON_DONE after the last sample's capture       64 cycles         64 cycles         pins (49)
MON_DONE after the following line's first set  16 cycles         16 cycles         printed (19), not checked
=============================================  ================  ================  ================================

The figures in parentheses are the sign-off's bench (run so_bench).

At MON_CHANNEL 9 the bench's strobe cases lie at 2.4, 9.4, 16.5, 21.2 and
472 cycles from the last sample, and none within a cycle of 19. The cases
with ACQ_EN cleared after the data path had gone idle give 9 cycles at the
pins instead of 8 on commit 74c9114, and the case whose write comes while
sets are still in the data path gives 31 on both (the project's simulator
at 8.5106 ns). The pins cannot show the one-cycle move of the strobe bound,
so the old and the new RTL both pass the new testbench there.

2. Checker
==========

tb/monitor_held_check.sv is bound into ternion_core and reads
u_core.u_noise_monitor and u_core.u_xtalk_array by name. It compares
``following_held`` with ``following_overscan`` at every read of the last
set of an overscan pixel in the run's last line, and ``idle_held`` with
``acquisition_idle`` in every cycle of ACCUMULATE in that line. Where the
two may differ it names the case, counts it and checks its outcome. A
frame strobe that reaches the FIFO head in the read cycle must leave the
run open until the first set of the new frame, and the first idle cycle
must be followed by the end on ``idle_held``. At every end on
``idle_held``, ``acquisition_idle`` must still be 1, and a frame strobe at
the head within the bound must end the run.

The sweep of the monitor run stretches adc_clk from 20.0 to 22.1 ns in
five steps, so that a frame strobe 7 words after column 6 of 5 to 7 reaches
the FIFO head 19, 20 and 21 cycles after the pixel's last sample. At 20 the
checker prints::

    held term: frame strobe at the FIFO head in the read cycle, 20 cycles
    after the last sample; the run goes on to the new frame

The sign-off's bench cannot carry the checker. With it in the file list of
design.json the design check fails::

    fail bench/inside: 1 places where the bench reaches inside the design:
         .../eco/src/tb/monitor_held_check.sv:254 bind ternion_core

The checker therefore runs in ``make check-held`` (run bench6), on the RTL
in the project's simulator, and in ``make ci``. The counts of run bench6
at commit 8a729d3 are given below. A kind that its run must reach fails
that run at 0, apart from an ACQ_EN write in the read cycle, at which no
case aims.

========================================================  =======  ===========
Read kind                                                 monitor  resets_data
========================================================  =======  ===========
last set, next pixel in the same line                     35       0
last set, next pixel starts a line                        5        2
last set, next pixel starts a frame                       7        0
last set, ACQ_EN cleared                                  2        0
last set, first run after a soft reset                    3        1
idle term, acquisition running                            27,298   840
idle term, ACQ_EN cleared                                 12       0
idle term, first run after a soft reset                   1,174    420
run end on the idle term                                  2        0
frame strobe at the head in the read cycle                3        0
ACQ_EN cleared in the read cycle                          0        0
first idle cycle, end one cycle later                     2        0
========================================================  =======  ===========

The latest frame strobe that ended a run came 19 cycles after the pixel's
last sample, at MON_CHANNEL 9.

3. Bad cases
============

``make check-held-bad`` runs the monitor run on two broken copies of
rtl/noise_monitor.sv, made by the sed scripts of tests/cases/. With
``following_held`` loaded only when a line begins, 543 checks fail, the
sums among them::

    CHECK FAILED: held term: following_held 0, following_overscan 1 at the
                  last set's read, 16 cycles after the last sample

With ``following_held`` two cycles behind its source, only the checker
fails, at the sweep's first step::

    CHECK FAILED: held term: following_held 1, following_overscan 0 at the
                  last set's read, 20 cycles after the last sample
    CHECK FAILED: held term: a frame strobe at the FIFO head 19 cycles after
                  the last sample, bound 19, did not end the run
    BENCH FAIL (2 failed checks)

Before the sweep was added, the second copy passed the whole monitor run.

4. Results
==========

The sign-off's checks (``--only lock,design,bench,coverage,mutants``,
run so_bench in build/so_bench) on the copy in build/eco/src at commit
8a729d3 are given below beside those of the patched copy in run bench5.

==========================  ==================  ==================
Check                       2328312, patched    8a729d3
==========================  ==================  ==================
bench                       12 of 12            12 of 12
mutants, all                30 of 30            30 of 30
mutants, control            19 of 20            19 of 20
lines                       99.579 %            99.582 %
branches                    98.753 %            98.759 %
bench time (s)              30.7                31.6
monitor_end_cycles          47                  47
monitor_end_capture_cycles  49                  49
monitor_stop_cycles         30                  30
monitor_line_cycles         19                  19
==========================  ==================  ==================

Both bench times were taken on a loaded machine, under the 40 s of
design.json. The survivor is mutant 90 (``run_seen`` never reset), as in
run bench5.
The monitor run simulates 3,214 us instead of 2,303 us, for the soft reset
case, the two strobe cases and the sweep. ``make check-bench-ones`` passes
all twelve runs.

5. Not checked
==============

The checker runs in the project's simulator alone, not in the sign-off's.
No case clears ACQ_EN in the read cycle, so that outcome is checked by the
checker but never reached. A frame strobe that reaches the head late after
the line's last overscan column ends the run whatever its time, so the
figure of section 2 is the latest strobe seen and not a bound. The 16
cycles after the following line's first set are still bounded at the pins
from below only. The gate-level runs of the sign-off and the base's
bench (``signoff/ternion_base.toml``), whose files are the same, were not
run. No broken copy of ``idle_held`` was made.
