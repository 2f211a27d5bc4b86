.. ============================================================================
.. tsim3_timing_simulation.rst : timing runs with live notifiers, release 1.6
.. ============================================================================

=====================================================
tsim3: every bench run with delays and live notifiers
=====================================================

The routed netlist of release 1.5 (run grade3, final DEF 78a9a90cfcc5)
was simulated with the delays of its final parasitics at the slow and the
fast corner, with every timing check driving its notifier, so that a
violation makes X (plan section 12.1). ``make -k timing-sim timing-sim-bad
timing-sim-bad-bus check-sdf-bad``, the line that ``make signoff`` runs,
ran at commit 94400de in the project's home (run tsim3), eight runs of one
thread at a time. The known-register bad case and the verdict bad cases
ran again at 207333a after two faults of their own targets (section 5),
and the whole line ran once more inside ``make signoff`` on a clean
checkout of 207333a (run so20).

39 of the 42 runs pass. The test_mode run at 7.6923 ns fails at the slow
corner, and the swaps run fails at both corners, each on a stimulus that
lies outside what the chip is timed for (section 2). Both stay in
signoff/pending. Every run that passes met every check of the testbench,
had every timed instance annotated, every register that a reset clears
known after each reset, and no violation outside the allow list.

1. Results
==========

The table gives each run's wall time, with eight runs at a time, and its
result. The runs named _part run at 8.5106 ns, test_mode_40ns and
scan_shift at 40 ns, and every other at 7.6923 ns.

==========================  ========  ========  ====================================
Run                         slow (s)  fast (s)  Result
==========================  ========  ========  ====================================
workload                    125.7     105.2     PASS at both
resets_spi                  43.7      32.5      PASS at both
resets_data                 328.7     314.0     PASS at both
bist                        92.8      91.5      PASS at both
test_mode                   43.1      39.4      FAIL at slow, 25 byte checks in
                                                test mode; PASS at fast
test_mode_40ns              28.4      19.6      PASS at both
monitor                     780.9     706.1     PASS at both
spi                         25.9      27.2      PASS at both
strobes                     80.1      73.5      PASS at both
sets64                      293.9     278.0     PASS at both
swaps                       239.0     3,062.5   FAIL at both, in the SPI burst at
                                                4 ns (fast: run so20)
saturation                  264.8     236.7     PASS at both
scan_shift                  25.5      27.2      PASS at both, eight chains
bist_fault (six macros)     11 to 17  12 to 17  PASS at both, BIST fails on that
                                                macro alone
workload_part               114.8     112.4     PASS at both
resets_data_part            336.4     277.5     PASS at both
==========================  ========  ========  ====================================

fast_swaps ran past the wall limit of 20 minutes in run tsim3, and again
past 40 minutes alone, and failed as a time-out. Its burst fills the chip
with X, which slows the simulator, so the limit was raised to an hour, and
the run's verdict and time are those of run so20, in which every other run
gave the verdict of run tsim3, with the same violations.

The counts below come from the testbench's line of the output bus in each
report. Every run of the chip testbench checked out_clk rises at the pins,
from 3,476 (bist_fault) to 165,862 (monitor), and compared 32 (bist) to
5,008 (monitor) results. resets_spi, spi, test_mode and the bist_fault
runs send no result through out_clk; test_mode checks its bytes at clk in
test mode instead. The known rule was counted 3 to 117 times a run, with
no register that a reset clears, no clock gate's latch and no output at X.

The least setup and hold of the output bus at the pins, against the host's
7.7 ns and 1.0 ns (interface section 3.3), are given below. Every run of a
period and corner gave the same two figures.

======  =========  =========  =========
Corner  Period     Setup      Hold
======  =========  =========  =========
slow    7.6923 ns  11.206 ns  3.917 ns
fast    7.6923 ns  11.737 ns  3.302 ns
slow    8.5106 ns  12.434 ns  4.327 ns
fast    8.5106 ns  12.964 ns  3.711 ns
======  =========  =========  =========

Static timing's worst case in run grade3 is 10.088 ns of setup at the slow
corner (7.7 ns and +2.388 ns of slack) and 2.990 ns of hold at the fast one
(1.0 ns and +1.990 ns), so it leaves 1.12 ns less setup and 0.31 ns less
hold than the runs. It adds the clock uncertainty (0.25 ns setup,
0.05 ns hold) and 5% derates, late on the launch path and early on
out_clk's path for setup and the reverse for hold. The SDF carries
neither. Each path is 7 to 9 ns at the slow corner (clock arrival 3.39 to
3.42 ns at the out_data registers and 1.74 ns at out_clk_q, and 4.3 to
4.7 ns of pad), so the derates and the uncertainty come to about 1 ns, and
at the fast corner, with paths of 3 to 4 ns, to about 0.3 ns. Static
timing also takes the worst bit, edge and slew, while a run sees only the
edges that its traffic toggles. The path delays are estimates from
build/ternion/eco/clock_arrivals.rpt and the SDF.

2. The two runs that fail
=========================

**test_mode at 7.6923 ns, slow corner.** The testbench reads each byte of
test mode at clk's falling edge, 3.846 ns after the rise, while out_data
changes 6.80 to 7.06 ns after the rise at the pins, and it drives the ADC
bytes 1.0 ns after each clk edge. 25 byte checks fail, the first
``test mode: byte 2 of result 0 is 79, model 78``. Test mode is timed at
40 ns alone (interface section 11), and the same run at 40 ns passes at
both corners. At 7.6923 ns the fast corner's bytes settle 0.87 ns before
the read, so it passes. The raise of test_mode 1 ns after clk falls
reaches u_mux_spi before that fall does, which makes a 0.359 ns pulse and
three width violations in the SPI target's clock gates (row 20).

**swaps, both corners.** Its phase ``fast burst after a swap`` clocks SPI
at 4 ns, 12.5 times the 20 MHz rating, so that a word arrives while the
write buffer waits. At the slow corner the words are not taken, and FLAGS
reads 0000 for 0018 (one failed check). At the fast corner the SPI
target's recovery checks (5, at 865.938 us) and setup checks on D (51)
fail from the burst on, X spreads into the registers and the accumulators,
and 9 checks fail, the first ``34 results missing`` and then FLAGS and
STATUS read as X (run so20). No
stimulus within the rating reaches that state.

The testbench changes only in its checks of the output bus, so both
stimuli stand, and both runs are listed in signoff/pending
(timing_sim_test_mode, timing_sim_swaps_burst).

3. Annotation
=============

Every run annotated the same counts, given below for the workload runs.

================================  ===========  ===========
Item                              slow         fast
================================  ===========  ===========
cells matched                     35,828       35,828
IOPATH applied                    139,582      139,582
INTERCONNECT applied              97,544       97,544
INTERCONNECT unresolved           32           32
TIMINGCHECK applied               104,826      104,825
fully annotated                   35,827       35,827
negative limits infeasible        6            0
SRAMs with crossing limits        6            0
================================  ===========  ===========

The six infeasible windows at the slow corner are the six SRAMs, one count
each. In each, 14 to 98 address, data and mask pins (259 in all) have a
setup limit of one edge and a hold limit of the other that no single shift
of the model's delayed net meets, because the model shares that shift
between both edges of a pin. The worst is A_ADDR[3] of u_coef_a (setup
-0.686 and -0.551 ns, hold 0.803 and 0.655 ns, 0.031 ns short). The
simulator then takes both setup limits as zero and keeps the holds, which
widens every window on its setup side: small tests of each SRAM model with
the SDF's values, which swept all 992 address, data and mask pins across
the clock in 10 ps steps, found violations over the whole SDF window and
more, so no violation can hide there. The flops and clock gates shift each
edge on their own and have no such window. scripts/sdf_negative_limits.py
lists the pins, and each run fails if the simulator's count differs from
the SRAMs that it lists. The 5,806 empty delay values that the simulator
counts in each SDF are the rise value of RESET_B to Q of every flop, an
arc that only falls, so nothing goes unchecked. With and without the
simulator's switch for negative limits, its annotation lines and violation
reports were the same in these tests (tools/README.rst).

4. Violations
=============

Every violation of the passing runs lies under a row of the allow list
(constraints/timing_sim_allow.tsv). The counts by row over all 42 runs are
given below, and runs/tsim3_violations.tsv lists each instance, check and
pin with its runs (written by ``make timing-sim`` in run so20, whose
violations are those of run tsim3 with fast_swaps added).

=====  ===================================================  =======  ==========
Row    Window                                               Entries  Violations
=====  ===================================================  =======  ==========
16     power-up, any check                                  652      6,647
17     rst_n low, any check but an SRAM's                   43       58
18     the register's own reset pin low, D                  5        5
19     ADC capture while adc_clk runs faster than 20 ns     15       65
20     clock pins within 20 ns of a test_mode change        3        6
none   fast_swaps, from its SPI burst at 4 ns on            56       70
=====  ===================================================  =======  ==========

Row 18 took the soft reset's clear of the adc_clk side in slow_bist
(sample_valid, wr_bin[0] and wr_gray[0], 1.7 ns after the clear) and in
slow_resets_data_part (sample_data[10], wr_bin[2]). Row 19 took the
strobes run's over-run of the input FIFO at 10 ns. No SRAM check fired in
any run. The synchronizers' first stages and the reset synchronizers'
stages have their checks turned off by instance
(constraints/timing_sim_off.tsv, 17 registers in 6 wrapper instances,
held to the RTL by ``make check-sync-off``), and every run's SDF turns
off the scan data checks of the 5,806 scan flops (D and the clock gates'
GATE in scan shift), as the run's constant scan_en allows.

5. Bad cases
============

Each bad input below failed as it should (runs tsim3 and so20).

==========================================================  ==================================================
Bad input                                                   Failure
==========================================================  ==================================================
slow SDF, the wire into u_tmpl_a's BIST address bit 0 past  testbench: bist_done did not rise, BIST_RESULT
the period                                                  wrong
slow SDF, D of weighting result_value[3] with 2.0 ns of     result bytes hold unknown bits (371 failed
hold                                                        checks) and 342 violations outside the list
irq register and u_coef_a's capture gate latch forced to X  registers or outputs unknown after 117 of 117
after reset                                                 resets, 3 at the first
fast SDF, out_clk's pad 3.0 ns late                         hold at the host 0.642 ns, 1.0 ns needed
slow SDF, out_data[3]'s pad 5.0 ns late                     setup at the host 6.254 ns, 7.7 ns needed
zero-delay run, out_clk_q on clk's rising edge              out_clk rose 0.000 core periods after out_data
                                                            changed
zero-delay run with +delays; timing run without it          no delays annotated; delays annotated, run
                                                            without +delays
synchronizer list without one write pointer stage           not in the list
verdict without the rst_n-low row                           19 violations outside the allow list
verdict with an SRAM setup violation in the second reset    NOT ALLOWED on u_wgt_a.u_macro
verdict of a log without the output bus's counts            0 lines of the output bus's counts
verdict with one instance without delays; one infeasible    instances without delays: 1; 7 windows while 6
window too many                                             SRAMs cross
log without the annotation line; run stopped after 2 s      log script cannot run; time-out
SDF without u_wgt_b's read paths; without one BIST read     no A_CLK to A_DOUT path; BIST read paths missing
==========================================================  ==================================================

Two of the targets failed on their own first. The known-register bad case
read make's exit status, which a judged run gives as 0 for a failed
verdict, and its grep stopped on a closed pipe. The SRAM verdict case put
its violation at 150 ns, inside power-up, where row 16 allows it. Both
were fixed at 207333a, and the runs then failed as the table gives.

6. The testbench's change
=========================

The chip testbench changes against release 1.5 only in its checks of the
output bus and in design.json's period for the two gate-level testbenches,
as given below, check by check.

==========================================  ===================================================
Check                                       Change
==========================================  ===================================================
Host setup of 7.7 ns and hold of 1.0 ns at  added, with +delays only, at each out_clk rise two
the pins                                    core periods after the one before with rst_n high
Delays seen at out_clk against +delays      added, every run: a zero lag behind the last clk
                                            edge with +delays, or a lag without it, fails
At least one rise checked; bus changes      added, with +delays only
timed whenever results arrived
At least one rise measured against clk      added, zero-delay runs
FIGURE out_setup_ns, out_hold_ns and the    added, with +delays only
line of the output bus's counts
out_clk 1.5 +/- 0.02 core periods after     skipped with +delays; in zero-delay runs it also
out_data changes                            fails a change in the rise's own time step (lag 0)
Tracking of the bus's changes               the bus is compared with its last value and clk's
                                            edges are named, so the block runs in Verilator,
                                            which had dropped its events (finding V10)
tb/bist_gate_tb.sv, tb/reset_x_tb.sv        the period from +period_ns (design.json's), printed,
                                            at a step of 100 fs
Every other check                           unchanged
==========================================  ===================================================


7. Not run
==========

BIST with a stuck cell ran at 7.6923 ns only, not at 8.5106 ns. rst_n is
never released within 15 ns of an spi_sck rise, and spi_mosi changes only
25 ns after it. At 7.6923 ns the crossings see a fixed set of phases (the
FIFO's write pointer 20 and the SPI toggles 14 of 40 bins of 0.19 ns),
which the runs at 8.5106 ns widen to all 40. The SDF carries no derates or
clock uncertainty, so the runs have more margin than static timing. The
registers without a reset (4,072) are not held to the known rule, and the
SRAM models' checks report without making X.

8. Sign-off runs
================

The release's sign-off ran on the same layout as given below.

======  ========  ========================================================  ===========
Run     Commit    Command and outcome                                       Wall time
======  ========  ========================================================  ===========
rec16   9ea2afe   ``signoff run signoff/ternion.toml --record``: SIGNOFF    34 min
                  PASS, 29 passed, every figure of runs/signoff.csv
                  unchanged
so20    207333a   ``make signoff`` on a clean checkout beside the home:     1 h 51 min
                  final DEF 78a9a90cfcc5, SIGNOFF PASS, 30 passed, every
                  own check and bad case passed, the proofs passed; exit
                  status 2 for the timing simulations alone (3 of 42 runs
                  fail)
rel8    1df815f   ``signoff run signoff/ternion.toml --release`` in the     27 min
                  home: SIGNOFF PASS, 30 passed, lock and record included
======  ========  ========================================================  ===========

The landing checks (``.ci/run``) passed on a clean clone of 1df815f with an
empty HOME in 15 minutes.
