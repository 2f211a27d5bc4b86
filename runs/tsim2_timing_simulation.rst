.. ============================================================================
.. tsim2_timing_simulation.rst : the 130 MHz layout simulated with delays
.. ============================================================================

===================================================
tsim2: the 130 MHz layout simulated with its delays
===================================================

The routed netlist of the release 1.5 layout (run grade3, final DEF
78a9a90cfcc5) was simulated with the delays of its final parasitics at
the slow and the fast corner, with the PDK's timed cell and SRAM models,
every timing check on and a time step of 1 fs, at the grade's 7.6923 ns.
``make -k timing-sim timing-sim-bad check-sdf-bad``, the line that
``make signoff`` runs, ran at commit 1773e82 in 5 min 24 s of wall time,
two runs of four threads at a time. The set-up is that of run tsim1
(runs/tsim1_timing_simulation.rst, section 1), with two changes: each
SDF carries the SRAMs' reads from ``A_BIST_CLK`` as well as from
``A_CLK`` (224 paths a corner, review finding T3), and a probe beside the
testbench counts the testbench's out_clk phase rule, so that a run's
failed checks can be told apart.

Ten of the sixteen runs pass. The other six fail on one check of the
locked chip testbench alone, that ``out_clk`` rises 1.5 +/- 0.02 core
periods after ``out_data`` changes, and on no other check. No timing check
fired outside the allow list in any run, and every timed instance was
annotated at both corners.

1. Results
==========

The table gives each run's result and wall time. PASS means exit status
0, the testbench's pass line, full annotation and no violation outside the
allow list.

==========================  =======  ================================================
Run                         Wall s   Result
==========================  =======  ================================================
slow_workload               46.0     FAIL: out_clk phase, 2,175 of 3,055 rises;
                                     other failed checks 0
slow_resets_spi             9.8      PASS
slow_resets_data            154.6    FAIL: out_clk phase, 6,410 of 8,865 rises;
                                     other failed checks 0
slow_bist                   30.2     FAIL: out_clk phase, 88 of 129 rises;
                                     other failed checks 0
slow_scan_shift             23.0     PASS, eight chains at 40 ns
fast_workload               50.6     FAIL: out_clk phase, 3,055 of 3,055 rises;
                                     other failed checks 0
fast_resets_spi             11.6     PASS
fast_resets_data            107.2    FAIL: out_clk phase, 8,865 of 8,865 rises;
                                     other failed checks 0
fast_bist                   22.0     FAIL: out_clk phase, 129 of 129 rises;
                                     other failed checks 0
fast_scan_shift             20.4     PASS, eight chains at 40 ns
slow_bist_fault_u_coef_a    4.9      PASS, BIST fails on u_coef_a alone
slow_bist_fault_u_coef_b    6.4      PASS, BIST fails on u_coef_b alone
slow_bist_fault_u_tmpl_a    5.0      PASS, BIST fails on u_tmpl_a alone
slow_bist_fault_u_tmpl_b    6.0      PASS, BIST fails on u_tmpl_b alone
slow_bist_fault_u_wgt_a     6.8      PASS, BIST fails on u_wgt_a alone
slow_bist_fault_u_wgt_b     5.4      PASS, BIST fails on u_wgt_b alone
==========================  =======  ================================================

Every log gives ``clk period 7.6923 ns at the pin``. The failed checks
that the testbench counts equal the rises that the probe counts outside
the window, in every failing run, so those runs met every other check of
the testbench, results and flags included, although the testbench prints
only its first twelve failures.

2. The out_clk phase
====================

The lag of ``out_clk`` behind the last change of the bytes lies between
the values below, in core periods (the testbench wants 1.48 to 1.52).

==========  ================  ==========================================
Corner      Lag               Cause of the spread
==========  ================  ==========================================
slow        1.457 to 1.491    bytes rising or falling through their pads
fast        1.526 to 1.571    as above, with the clk pad's falling edge
                              relatively later
==========  ================  ==========================================

At the fast corner the spread between the bytes' rising and falling
edges through the output pads into 10 pF is 0.045 periods (0.35 ns), more
than the window's 0.04, so no placement of ``out_clk_q`` in the tree can
pass the check there, and the two corners move by different amounts for
the same move in the tree (run grade3, section 3). On release 1.4's layout
the lag was 1.577 to 1.599 periods (run tsim1). The board's window is met:
static timing gives +2.388 ns of setup against the 7.7 ns and +1.990 ns of
hold against the 1.0 ns at ``out_clk`` (run grade3). The testbench is
locked, so the check stands, and the item is listed in signoff/pending
(timing_sim_out_clk_phase).

3. Annotation
=============

The simulator's SDF line, for both corners:

================================  ===========  ===========
Item                              slow         fast
================================  ===========  ===========
cells matched                     35,828       35,828
IOPATH applied                    139,582      139,582
INTERCONNECT applied              97,544       97,544
INTERCONNECT unresolved           32           32
TIMINGCHECK applied               104,826      104,825
annotatable, fully annotated      35,827       35,827
negative limits infeasible        6            0
================================  ===========  ===========

The 32 unresolved wires end on bond pads, which the netlist leaves out.
The simulator prints its coverage clause only when an instance keeps a
path at its model default; an SDF with one flop's delays taken out brought
the clause back with 1 partial instance, so its absence reads as full
annotation, and the report still holds the count to the netlist's timed
instances. The six infeasible pairs of negative setup and hold limits at
the slow corner were not traced to their instances.

4. Violations
=============

Every violation lies under a row of the allow list
(constraints/timing_sim_allow.tsv). The counts by row, over all runs, are
given below, and runs/tsim2_violations.tsv lists each instance, check and
pin with its runs (written by ``make timing-sim``).

=====  =================================================  ================
Row    Kind                                               Entries
=====  =================================================  ================
11     first stage of a two-flop synchronizer, on D       11
12     reset synchronizer stage, recovery on RESET_B      2
13     scan data pin with scan_en low throughout          93
14     power-up before rst_n first rises                  356
15     first 25 ns of an asynchronous reset               36
=====  =================================================  ================

No hold or width check fired. The simulator's notifiers stay still, so a
violation makes no X: the first stage of a synchronizer takes a definite
value, and its second stage, a whole clock period later, never violates.
The power-up and reset rows allow any register's D, SCE or GATE pin within
their windows, which a fault inside those windows would also pass.

5. Bad cases
============

``make timing-sim-bad`` passed. The slow SDF with the wire into bit 0 of
u_tmpl_a's BIST address counter raised to 8.6923 ns, past the period,
made slow_bist_fault_u_coef_a fail on the testbench (``bist_done did not
rise``, BIST_RESULT wrong). Its verdict without the synchronizer row of
the allow list failed with 806 violations outside it, one instance counted
without delays failed, a log without the SDF line stopped the log script,
and the run stopped after 2 s failed as a time-out. ``make check-sdf-bad``
failed on an SDF without u_wgt_b's read paths.

6. Not run
==========

The test_mode, monitor, spi, strobes, sets64, swaps and saturation runs of
design.json were not run with delays, nor BIST with a stuck cell at the
fast corner. The SDF carries no derates or clock uncertainty, so the runs
have more margin than static timing.
