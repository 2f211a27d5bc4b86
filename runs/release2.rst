.. ============================================================================
.. release2.rst : sign-off runs of release 1.1
.. ============================================================================

=================================================
signoff7, release2 and signoff8: release 1.1
=================================================

Release 1.1 is the layout of release 1.0 with the result saturation flag
patched in (runs/eco2_functional.rst). ``signoff/ternion.toml`` judges the
patched chip in build/ternion_eco and the patched copy of the RTL and
testbench, with a ``[frozen]`` table whose start is the release 1.0 final
DEF. Three runs decided it: signoff7 failed on one record, and release2
and signoff8 gave SIGNOFF PASS.

1. signoff7: record check
=========================

Run signoff7 is ``make signoff`` from a clean checkout of commit 7305948,
with an empty build folder. Every check of the sign-off command passed but
one, and every project check passed with its bad case failing::

    FAIL  record       17 of 18 items passed, 0 s
            fail listed: 2 figures are not in runs/signoff.csv (--record writes them):
            bench_monitor_end_cycles, bench_monitor_end_following_cycles
    SIGNOFF FAIL ternion (not signed off): 29 passed; failed: record; not applicable:
    lock, rebuilt, levels, faults
    real    33m58.438s

The two figures are new in the monitor run. ``signoff run
signoff/ternion.toml --only bench --record`` wrote them (56 and 21 cycles),
and commit 98d09a1 holds the file. Its other figures lay within 2% of the
file, as runs release2 and signoff8 confirmed. After both runs, the checks
that give them (size, placement, routing, power, slack, constrained,
exceptions, sdc and bench) were run again with ``--record`` on the same
layout, so that runs/signoff.csv now holds the figures of release 1.1.

2. release2 and signoff8
========================

Run release2 is the sign-off command with the release bars, in the
project's home, on commit 98d09a1, whose layout is that of signoff7 (the
same final DEF, MD5 524524e3ccee)::

    signoff run signoff/ternion.toml --release
    PASS  frozen       7 of 7 items passed, 180 s
            note: placement: frozen.except allows 3 changes
            note: clock_tree: frozen.except allows 56 changes
    PASS  bench        17 of 17 items passed, 458 s
    PASS  mutants      2 of 2 items passed, 630 s
    PASS  drc          3 of 3 items passed, 808 s
    PASS  goals        4 of 4 items passed, 0 s
            note: cells_added = 171, with no bound
            note: cells_removed = 3, with no bound
            note: cells_resized = 0, with no bound
            note: cells_moved = 0, with no bound
            note: nets_rerouted = 447, with no bound
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ternion: 31 passed; not applicable: rebuilt, levels, faults
    real    17m40.607s

Nothing was open. The frozen check held ports, pins, pin order, outline,
placement and clock tree to the release 1.0 final DEF. The 56 clock-tree
changes that its except list allows are the 54 new registers and the two
new leaf buffers, and the three placement changes are the swept cells.

Run signoff8 is ``make signoff`` from a clean checkout of commit e98952e,
with an empty build folder: synthesis of release 1.0 and of the patched
copy, the release 1.0 layout, the patch, ECO and final stages, the GDS,
the views, the sign-off command and the project's own checks with their bad
cases::

    make signoff
    SIGNOFF PASS ternion: 30 passed; not applicable: lock, rebuilt, levels, faults
    scan chains: 8 chains, 5729 flops, 709 to 726 long, spread 2.40 %, 0 faults
    scan shift PASS: 8 chains, 1708 steps at 40 ns
    memory BIST PASS: 7 of 7 cases as expected
    reset X PASS: 6 outputs known for 5000 ns after a 100 ns reset
    ok   latency 21 cycles, limit 32
    TM2.bR  0 violations: lines over 5 um wide keep 5 um to neighbours beside them for more than 50 um
    real    35m52.824s
    exit 0

The lock check is not applicable in a checkout outside the project's home
(it passes in release2 and in ``make ci``). Every bad case failed as it
must, those of the Liberty revision check and of the netlist comparison
included. The clean checkout built the release 1.0 final DEF with MD5
db8427727e91, that of runs signoff6 and release1, and the release 1.1
final DEF with MD5 524524e3ccee, that of release2 and eco2, so both
layouts rebuild exactly from the committed files. Its figures equal those
of release2.

3. Figures
==========

The figures of release 1.1 against those of release 1.0 (run release1) are
given below.

==============================  ==================  ==================
Figure                          release1 (1.0)      release2 (1.1)
==============================  ==================  ==================
Setup slack, slow, func (ns)    +0.580              +0.579
Hold slack, fast, func (ns)     +0.064              +0.063
Synthesized cells               29,332              29,383
Registers                       5,675               5,729
Placed cells without fill       34,503              34,671
Cell area (um2)                 646,727             651,139
Utilization                     60.4%               60.7%
Wire length (um)                1,709,897           1,727,027
Power, workload (mW)            21.22               21.28
IR drop, worst rail             0.128%              0.129%
Lines and branches covered      99.23%, 97.90%      99.56%, 98.69%
Mutants caught, all, control    29/30, 19/20        30/30, 20/20
Monitor end, cycles             n/a                 56 and 21
cells_added, removed            n/a                 171, 3
cells_resized, moved            n/a                 0, 0
nets_rerouted                   n/a                 447
==============================  ==================  ==================

The mutants are drawn with the sign-off's default seed in both runs. 53 of
the 54 drawn mutants make the same change, at lines that the patch moved.
Mutant 31 differs: its site in xtalk_lane moved, and the draw took
out_tx's entry value[11] inverted instead, which the run strobes catches.
Mutant 106, which drops the early end of a monitor run, survived in
release 1.0 and is caught by the run monitor now, since the monitor-end
cases put overscan columns in the middle of a line. The design was not
changed to kill it.

4. Not checked
==============

The gate-level runs are zero delay, as in release 1.0. The sign-off reads
the platform's core-cell Liberty 0.1.3; runs/lib1_revisions.rst gives what
0.1.4 would change.
