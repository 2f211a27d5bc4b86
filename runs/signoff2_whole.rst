.. ============================================================================
.. signoff2_whole.rst : whole sign-off runs on the filled chip
.. ============================================================================

=================================================
signoff2 to signoff4: whole runs
=================================================

The first whole run of the sign-off command (signoff2, commit a898d60,
about 25 minutes) passed 24 checks, LVS among them, and failed two::

    FAIL  electrical   fail slew/func/slow_1p08V_125C: 2 pins over; worst
                       _42978_/B1 2.823 ns (at most 2.507)
    OPEN  drc          fail rule/M2Fil.b: 67, M3Fil.b: 12, M4Fil.b: 9,
                       M5Fil.b: 3

The slew miss sat on a two-pin net between a cell of the lane band and one
of the north-west, 130 um apart across u_coef_a. Global routing took it
round through the clock column, and detailed routing took it on to the
east edge and back, over 1 mm, for a NAND3 of the smallest size. The route
stage now counts slew and load misses of core cells on the extracted
wires, repairs them with a 10% margin and routes the change again (commit
8303343): 4 misses before, none after.

The fill markers were boxes of two polygons of the free area, each on a
grid of its own, on both sides of a narrow keep-out. The fill script now
drops every box that stands closer than its layer's fill space to another
(commit 443d15a). The densities stay between 40 and 55%, and a space check
of each fill layer over the chip finds none under 0.42 um.

The second whole run (signoff3, commit 443d15a, with --record) gave:

::

    PASS  drc          ran 863 KLayout rules, density; 0 shapes of the
                       database missing from the GDS
    PASS  lvs          compared 91652 instances, 34780 nets and 36 ports
    PASS  ir           0.128 % (at most 3), 1.54 mV
    PASS  slack        63 of 63 items
    OPEN  mutants      25 of 30 caught over all modules
    SIGNOFF FAIL ternion: 27 passed; failed: drc, record; open: mutants

drc and record failed only because their pending rows still stood
("nothing fails under the pending row"), and the run wrote
runs/signoff.csv. Setup slack was +0.579 ns and hold slack +0.064 ns,
power 21.22 mW on the workload run.

Both runs held every setup, hold, recovery, removal and pulse-width check
in func, shift and bist at the slow, typical and fast corners. signoff3
still drew its mutants on the testbench before the run bist_fault, which
the mutants run of commit c406b98 added. With the pending rows of drc and
record gone, the list of open items is empty.

Run signoff4 was ``make signoff`` on a clean checkout of commit b49a575,
outside the project's home: synthesis, the layout flow, the GDS and the
views, the whole sign-off run and the project's own checks, in 32 minutes::

    PASS  drc          3 of 3 items passed, 1619 s
    PASS  lvs          26 of 26 items passed, 950 s
    PASS  mutants      2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS ternion: 29 passed; not applicable: lock, frozen,
                 rebuilt, levels, faults

The layout rebuilt DEF for DEF, with the figures of signoff3. The lock
check is not applicable there, since the locked limits are compared only
in the project's home; ``make ci`` runs it there. The scan shift, BIST,
reset, macro slack, latency, TM2.bR and floorplan checks passed, and each
of their bad cases failed as it must.

