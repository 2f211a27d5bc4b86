.. ============================================================================
.. bench8_dropped_overscan.rst : monitor run end after a dropped overscan pixel
.. ============================================================================

======================================================
bench8: monitor run end after a dropped overscan pixel
======================================================

Run bench6 (`tag1_layout.rst`_, section 5) left one survivor of the
mutants check in control logic::

    note: survivor 111 (control): rtl/noise_monitor.sv:75: 'run_seen && mon_valid'
          stuck at 0, in the logic of u_core.u_noise_monitor.run_over

The RTL and the mutants draw are unchanged. The testbench and the model
gained the cases below, and interface section 6.4 now states the rule that
they check.

1. Cause
========

In the last line of a run, ``run_over`` holds the term ``run_seen &&
mon_valid && !mon_tag.overscan``, which ends the run at the first set that
is not overscan once an overscan sample of the line has been taken. The
run normally ends earlier, with the last set of the pixel tagged
``last_overscan``. That set never arrives when a pixel strobe drops the
last overscan pixel before it is complete (interface section 2.2), and the
term is then the only one that ends the run within the line. Without it
the run waits for the next line begin. Section 6.4 gave no end for this
case, and no monitor case dropped a pixel, so the mutant survived.

Section 6.4 now ends such a run when the first set of a later pixel enters
the monitor, and sets MON_DONE at most 32 core cycles (272.3 ns) after the
adc_clk edge that completes the last sample of that set. The bench measures
20 and 21 cycles at ``irq``, so the bound leaves a margin of about 10
cycles, as the section's other bounds do over their figures. The end depends on
an overscan set of the line having entered the monitor. Where the dropped
pixel is the line's one overscan pixel and none of its sets arrived, the
run ends as in a line without overscan pixels. A copy of the testbench
with such a case (overscan 5 to 5, dropped after one word) showed this,
with MON_DONE 791 cycles after the following pixel's first set, at the next
line (build/otherwise/run.log). That copy was not committed. The sums of such a run are still to be
discarded, since STROBE_ERR is set.

2. The cases
============

Every case drops the pixel in the last overscan column of the run's last
line by an early pixel strobe, in a line of 8 with 4 sets and MON_CHANNEL
9. The pixel that the strobe starts is not overscan. The bus then pauses
for 200 words and goes on to the first pixel of the next line. The bench
reads STATUS after the bound, times ``irq`` from the completing adc_clk
edge of the following pixel's first set, checks that the run did not end
before that set reached the pins, and expects STROBE_ERR with MON_DONE.
The sums are not compared. The model's ``pixel_start`` now ends the run at
a pixel that is not overscan after a complete overscan pixel of the last
line, and its self-check covers that rule.

The cases and their results are given below, in core cycles at ``irq``
(limit 32 + 2). The RTL column is the monitor run of the sign-off's bench
in build/so_ci1. The mutant column is the simulator's run of the monitor
test on a copy of the RTL with the term replaced by 0, in build/mut111.

========================================================  =========  ==========
Case                                                      RTL        Mutant 111
========================================================  =========  ==========
overscan 4 to 5, 1 line, dropped after 37 words           21         792
overscan 4 to 5, 2 lines, dropped after 1 word            20         791
overscan 3 to 5, 1 line, dropped after 63 words           20         791
========================================================  =========  ==========

The second case drops the pixel at its strobe, so that only the earlier
overscan pixel sets ``run_seen``. The third drops it one word before it is
complete. On the mutant copy the monitor run fails with six checks::

    CHECK FAILED: overscan 4 to 5 of 8, 1 lines, column 5 dropped after 37 words:
                  STATUS 0011 sampled after the bound, MON_RUNNING still set
    CHECK FAILED: overscan 4 to 5 of 8, 1 lines, column 5 dropped after 37 words:
                  irq rose 792 cycles after the capture of the following pixel's first set, limit 34
    ...
    BENCH FAIL (6 failed checks)

A copy of the model that never counts a complete overscan pixel fails the
self-check (``model: monitor runs on after a dropped last overscan
pixel``). The monitor run prints the new figure ``monitor_drop_cycles``.

3. Results
==========

``signoff run signoff/ternion.toml --only lock,design,bench,coverage,mutants
--out build/so_ci1`` (the checks of ``make ci-bench``) passed all five
checks at commit f6ceef6. Mutant 111 is caught by the monitor run and no
survivor is left. The table compares it with run bench6 at commit 3e9ad28.

=============================  =========================  =========================
Figure                         bench6                     bench8
=============================  =========================  =========================
Bench runs                     12 of 12 (17 items)        12 of 12 (17 items)
Mutants, all                   30 of 30 (1 set aside)     30 of 30 (1 set aside)
Mutants, control               19 of 20 (2 set aside),    20 of 20 (1 proved
                               survivor 111               equivalent, 1 set aside)
Lines                          99.58 %                    99.58 %
Branches                       98.753 %                   98.753 %
Bench time (s)                 30.4                       32.8
monitor_end_cycles             47                         47
monitor_end_capture_cycles     49                         49
monitor_stop_cycles            30                         30
monitor_line_cycles            19                         19
monitor_drop_cycles            not printed                21
=============================  =========================  =========================

The check's own lines for the two mutants of the noise monitor::

    111,control,caught,test=monitor,"rtl/noise_monitor.sv:75: 'run_seen && mon_valid'
        stuck at 0, in the logic of u_core.u_noise_monitor.run_over"
    90,control,equivalent,,rtl/noise_monitor.sv:172: u_core.u_noise_monitor.run_seen is never reset

Mutant 90 is proved equivalent by the check in this run, where bench6 set
it aside by rule. Mutant 110 is set aside by rule in both. The bench time
is the sign-off's sum over the twelve runs, under the 40 s of design.json.
The monitor run simulates 2,561 us instead of 2,408 us. The same monitor
run from ones (every register and memory of the chip at 1) also passed,
with 21, 20 and 21 cycles. The other eleven runs were not run from ones.

4. Not checked
==============

The bound is checked from the adc_clk edge only. Its count from the
sample leaving the input FIFO was not measured, because the pins bound
that time only from below. A drop by a frame strobe, and the case where the
pixel after the dropped one is dropped too, were not run. A pixel
strobe that comes after a complete pixel drops nothing, so it needs no
case. Whether the complete sets of a dropped overscan pixel reach the
monitor stays unspecified, and the model leaves them out.

.. _tag1_layout.rst: tag1_layout.rst
