.. ============================================================================
.. release1.rst : sign-off runs of release 1.0
.. ============================================================================

=======================================
release1 and signoff6: release 1.0
=======================================

Release 1.0 is commit 5c3d4bb. It was signed off by two runs on that
commit, started side by side.

Run release1 is the sign-off command with the release bars, in the
project's home, on the layout that run signoff5 built (no layout input
changed between 6efb056 and 5c3d4bb)::

    signoff run signoff/ternion.toml --release
    PASS  slack        63 of 63 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          26 of 26 items passed
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ternion: 30 passed; not applicable: frozen, rebuilt, levels, faults
    real    19m51.482s

Nothing was open: ``signoff/pending`` is empty, and the four checks that
were not applicable have nothing to judge in this project (no frozen
design, no committed view to rebuild, no hardened level, no listed fault).

Run signoff6 is ``make signoff`` from a clean checkout of 5c3d4bb, with an
empty build folder: synthesis, the layout stages, the GDS, the views, the
sign-off command and the project's own checks with their bad cases::

    make signoff
    SIGNOFF PASS ternion: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    scan chains: 8 chains, 5675 flops, 709 to 710 long, spread 0.14 %, 0 faults
    scan shift PASS: 8 chains, 1676 steps at 40 ns
    memory BIST PASS: 7 of 7 cases as expected
    reset X PASS: 6 outputs known for 5000 ns after a 100 ns reset
    TM2.bR  0 violations: lines over 5 um wide keep 5 um to neighbours beside them for more than 50 um
    real    37m30.876s
    exit 0

The lock check is not applicable in a checkout outside the project's home,
where it has no lock to compare (it passes in release1 and in ``make ci``).
Every bad case of the project's own checks failed as it must. The final
DEF of the clean checkout is identical to that of the project's home (MD5
db8427727e91), so the layout rebuilds exactly from the committed files.

The checks of signoff6 are design, size, placement, structure, antenna,
grid, equiv, bench, crossings, parasitics, electrical, corners, slack,
coverage, constrained, clocks, exceptions, sdc, macros, routing, gatesim,
power, mutants, ir, rtl, lvs, drc, goals and record, all passed, with lock,
frozen, rebuilt, levels and faults not applicable. Its goals read::

    bench_throughput_msps 50 (at least 50)
    bench_max_latency_cycles 21 (at most 32)
    bench_max_bist_cycles 5133 (at most 5999)
    die_area_um2 4.1861e+06 (at most 4.19e+06)

The figures of both runs are given below, against run signoff5.

=============================  ==========  ==========  ==========
Figure                         signoff5    release1    signoff6
=============================  ==========  ==========  ==========
Setup slack (ns)               +0.580      +0.580      +0.580
Hold slack (ns)                +0.064      +0.064      +0.064
Power, workload (mW)           21.22       21.22       21.22
Static IR drop (%)             0.128       0.128       0.128
Coverage, lines (%)            99.23       99.23       99.23
Mutants, all and control (%)   96.7, 95    96.7, 95    96.7, 95
Duration (min)                 25          20          38
=============================  ==========  ==========  ==========

Not run for the release: gate-level simulation with delays (the own
checks run at zero delay) and the stricter antenna deck of the kit's
notes, neither of which the specification asks for.
