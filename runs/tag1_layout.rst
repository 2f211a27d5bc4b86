.. ============================================================================
.. tag1_layout.rst : the chip laid out with the monitor run end in the RTL
.. ============================================================================

====================================================
tag1: the chip with the monitor run end in the RTL
====================================================

Run tag1 lays the chip out again from RTL that carries the end of a
monitor run of interface section 6.4 (review finding M1), with the spare
plan, pad ring, pinout, outline and flow of the release 1.3 base. The run
end is decided in the crosstalk array and carried in the set tag, so the
noise monitor reads it from a register of its own unit (section 1).
``make final``, ``make gds`` and ``make views`` ran in build/ternion on
the RTL of commit 3e9ad28 (build folder /var/cache/ternion/tag-build),
and the final DEF has the MD5 sum 6665d82bf72e. The whole sign-off,
``signoff run signoff/ternion.toml`` with the configuration of commit
a4827db, passed every check but record (run tag1s), and with ``--record``
gave SIGNOFF PASS, 29 passed (run tag2s, section 6). The figures hold those of the base (run base3) with margin.

1. Design
=========

The set tag's bit overscan_first, which no unit read, is replaced by
last_overscan. The array sets it with the pixel state for every set of an
overscan pixel in column overscan_last, or in the line's last column where
the overscan runs past it, as the model's last_overscan() does. The monitor
ends the run in its last line when it takes the MON_CHANNEL sample of a set
that carries last and last_overscan. The following-overscan output of the
array, its register at the monitor and the array's column-ahead term are
removed, and the registered idle term stays.

Synthesis keeps the bit in each of the three tag registers. The netlist
build/ternion/synth/synth.v holds ``u_core.u_xtalk_array.pixel_last_overscan``,
``commit_tag[0]``, ``hold_tag[0]`` and ``u_core.u_weighting.tag[0]``, with
all 13 tag bits in each register. The paths of the bit at the slow corner,
in mode func on the final layout, are given below. They come from OpenROAD
reading the final DEF and slow SPEF as scripts/time_liberty_revision.tcl
does, with report_checks on the bit's register pins.

=====================================================  ==================  =========
Path                                                   Endpoint            Slack
=====================================================  ==================  =========
column and limits to pixel_last_overscan               D                   +3.26 ns
u_weighting.tag[0] to u_noise_monitor.state[0]         D                   +6.87 ns
=====================================================  ==================  =========

The bit reaches the monitor one register stage after the weighting unit,
about 265 um from state[0] (x plus y), so a later change of the run end is
a few gates at the monitor.

2. Figures against the 1.3 base
===============================

The sign-off figures of this layout are given below beside those of the
base (run base3, commit b7c4a29).

==============================  ==================  ===================
Figure                          Base (base3)        tag1 (tag1s)
==============================  ==================  ===================
Setup slack, every mode         +0.350 ns           +0.485 ns
Hold slack, every mode          +0.036 ns           +0.082 ns
Core power on the workload      6.004 mW            6.005 mW
Workload energy                 6,351 nJ            6,361 nJ
Chip power                      15.022 mW           15.044 mW
Static IR drop, worst rail      0.064% (0.762 mV)   0.064% (0.772 mV)
Cells after synthesis           30,014              29,995
Routed cells, without fill      35,789              35,922
Spare and tie cells             672                 672
Cell area                       663,668 um2         664,080 um2
Wire length                     1.748 m             1.774 m
Macro read slack (least)        1.174 ns (wgt_b)    1.272 ns (wgt_a, wgt_b)
Scan chains                     717 to 718          717 to 718 (0.14%)
Die area                        4,186,116 um2       4,186,116 um2
clk plain register spread       0.299 ns            0.288 ns
TM2.bR violations               0                   0
==============================  ==================  ===================

The size check counts 29,042 cells, buffers and ties aside, against the
locked ceiling of 93,000. The spare clusters stand where the base has them,
32 clusters of 16 cells with 160 tie cells. The clk spread is the flow's
figure at the ECO stage (build/ternion/eco/clock_arrivals.rpt).

3. Worst paths
==============

The setup figure is that of out_clk in mode shift at the slow corner, from
out_clk_q through the output pad, as in the base. The worst register path
is in the weighting unit's product stage in modes func and bist::

    setup/func/slow_1p08V_125C   0.79316 ns, u_core.u_weighting.weight[15]$_DFF_P_/Q
                                 to u_core.u_weighting.product_high[24]$_DFF_P_/D
    output_setup/shift/slow      0.48509 ns, u_core.u_clock_reset.out_clk_q$_DFF_NN1_/Q to out_clk
    hold/bist/fast_1p32V_m40C    0.081826 ns, u_core.u_reg_file.buffer_data[1]$_DFF_PN0_/Q
                                 to u_core.u_coef_b.u_macro/A_DIN[49]

The worst hold is a table write into u_coef_b at the fast corner, where the
base's was the template address into u_tmpl_b (+0.036 ns). No path through
the noise monitor is among the worst, and no setting of the flow was
changed.

4. Power
========

The sign-off's power step on the workload (typical corner, mode func)
gives 15.044 mW for the chip and 6.005 mW for the core, pads aside, against
the goal of 10.4 mW. The change takes one tag bit in three registers and
drops the monitor's following-overscan register and the array's column
term, so the core draws 0.001 mW more than the base, within the spread of
a new placement.

5. Testbench
============

``signoff run signoff/ternion.toml --only lock,design,bench,coverage,mutants``
(``make ci-bench``, run in build/so_ci1) passed all five checks.

=============================  =====================  ========================
Figure                         Release 1.3 patched    tag1
=============================  =====================  ========================
Bench runs                     12 of 12               12 of 12 (17 items)
Mutants, all                   30 of 30               30 of 30 (1 set aside)
Mutants, control               19 of 20               19 of 20 (2 set aside)
Lines                          99.579%                99.58%
Branches                       98.753%                98.753%
monitor_end_cycles             47                     47
monitor_end_capture_cycles     49                     49
monitor_stop_cycles            30                     30
monitor_line_cycles            19                     19
=============================  =====================  ========================

The bench's strobe case now ends the run with the first set of the new
frame whenever the cut comes before the last overscan column, whatever
the gap, and a new case cuts the line right after its last overscan
column, which ends the run with that pixel's last set. The survivor is
mutant 111, ``run_seen && mon_valid`` stuck at 0 in run_over. With the tag
bit that term ends a run only where the last overscan pixel was dropped by
a strobe error, which interface section 6.4 leaves unspecified, and
without it the run ends at the next line begin instead. Mutant 90 of
release 1.3 is now set aside by the command's rule. ``make
check-bench-ones`` passed all 12 runs of design.json with the chip's
registers and memories starting at 1.

6. Sign-off and own checks
==========================

Run tag1s, the whole sign-off on this layout, ran 35 minutes and failed
record alone, with 29 passed. runs/signoff.csv held release 1.2's figures
under the name ternion::

    fail listed: 3 figures are not in runs/signoff.csv (--record writes them):
        bench_monitor_end_capture_cycles, bench_monitor_line_cycles, bench_monitor_stop_cycles
    fail measured: 1 recorded figures were not measured: bench_monitor_end_following_cycles
    fail bench_monitor_end_cycles: 47, recorded as 56 (within 1.12)
    fail wire_length_um: 1.7744e+06, recorded as 1.7194e+06 (within 3.44e+04)

Run tag2s is the same command with ``--record`` on the same layout, in 27
minutes. It wrote this layout's 21 figures into runs/signoff.csv in place
of release 1.2's rows under that name, and gave the verdict::

    SIGNOFF PASS ternion: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The rows of the base, under the name ternion-base, stay in the file for
the record of run base3.

The project's own checks ran on the final layout, each with its bad case
failing as it must: ``make signoff-scripts`` with the final netlist, and
check-floorplan, check-floorplan-bad, check-tm2, check-tm2-bad, views-bad,
check-liberty-revisions, check-liberty-revisions-bad, patch-bad and
spare-eco-bad, all with status 0::

    scan shift PASS: 8 chains, 1692 steps at 40 ns
    memory BIST PASS: 7 of 7 cases as expected
    reset X PASS: 6 outputs known for 5000 ns after a 100 ns reset
    ok   wgt_b u_core.u_wgt_b.u_macro 1.272
    ok   latency 21 cycles, limit 32
    floorplan check: 0 faults
    TM2.bR  0 violations
    scan chains: 8 chains, 5742 flops, 717 to 718 long, spread 0.14 %, 0 faults

Run so15 is ``make signoff`` in a working copy of commit 5ccf375, with
the layout and views already built: SIGNOFF PASS, 30 passed, record
included (23 of 23 figures within 2%), and every own check and bad case
passed, with status 0 at the end, in 27 minutes. Run so16 is ``make signoff
TOOL_THREADS=8`` on a clean clone of commit 5ccf375 in
/var/cache/ternion/tag-clean, in 36 minutes. It rebuilt the final DEF with
the same MD5 sum, 6665d82bf72e, gave SIGNOFF PASS, 29 passed, with record
passing and lock not applicable, since the clone has no lock beside it,
and passed every own check with status 0.

Run so17 is ``make signoff`` on a clean clone of commit a2c2639, the
release commit, which adds the metal-only stage's register mapping, the
proofs and the dropped-pixel cases (run bench8) to this layout's RTL and
flow, at the default thread count, in 39 minutes. It rebuilt the final DEF
with the same MD5 sum, 6665d82bf72e, gave SIGNOFF PASS, 29 passed, with
record passing and lock not applicable, as in run so16, and passed every
own check, bad case and proof with status 0::

    SIGNOFF PASS ternion: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    make signoff rc=0

Run rel6 is ``signoff run signoff/ternion.toml --release`` in the
project's home at commit 9500561, on the build of run so17: SIGNOFF PASS,
30 passed, lock included, in 17 minutes, with the same note on the kit's
extra rules as below. A first try of it was stopped: it ran beside the
landing checks, and the kernel killed the bench's C++ compile in both for
want of memory, so neither judged the design::

    SIGNOFF PASS ternion: 30 passed; not applicable: frozen, rebuilt, levels, faults

Run rel5 is ``signoff run signoff/ternion.toml --release`` in the working
copy of run so15 at commit e65ac99, on the same layout: SIGNOFF PASS, 30 passed, in 17
minutes. The command notes that the kit's extra rules were not run, as it
does for a release of over 10,000 cells.

7. Metal-only stage on this layout
==================================

``make spare-eco`` ran the stand-in change tests/cases/spare_standin.patch
on this layout, an extra run-end term in rtl/noise_monitor.sv. The
comparison found one changed pin and mapped it onto four spares of cluster
c3_r4, 65 um from it at most (an inverter, a NAND2, a NOR2 and an O21AI).
No cell was added, removed, resized or moved, 13 nets were rerouted with
no routing violation after the second round, and the spare paths have
+1.841 ns of setup and +0.437 ns of hold slack. Metal5, the TopMetal layers
and Via4 are held. ``make check-spare-fill check-spare-fill-bad`` found
every held layer, fill included, equal to the base's GDS, and failed the
added fill box and the missing file.

Run spare7 (``make spare-signoff``, at commit 5285048) then judged the
changed chip with the sign-off's frozen and equivalence checks
(signoff/ternion_spare.toml, start build/ternion/final/final.def). Both
passed::

    PASS  equiv        6 of 6 items passed, 51 s
    PASS  frozen       9 of 9 items passed, 66 s

with 5,742 of 5,742 registers' next states, clocks and resets proved
equal, cells added, removed, resized and moved 0, 13 nets rerouted, and
the ports, pins, pin order, outline, base layers and the TopMetal layers
and vias unchanged.

A first stand-in term, which also waited for the monitor channel's sample,
differs from the chip in about one random word in 8,000, and the
comparison found no changed pin (``the two netlists have the same
registers and cones``). The committed term is reached by the random words.

8. Not checked
==============

Synthesis and layout ran with 8 threads (TOOL_THREADS=8 and the flow's own
setting). A build at the default of 4 threads gave the same final DEF,
6665d82bf72e (run so17). The sign-off was run on this layout alone, and
the change of review finding M1 was not tried as a metal-only ECO here,
since it is in the RTL. Of the sign-off only frozen and equiv were run on
the stand-in's changed chip (run spare7), and its gate-level checks were
not run. The path slacks of section 1 come from one timing run at the slow
corner, not from the sign-off. A strobe error that drops the last overscan
pixel was simulated later (run bench8).

.. image:: ../doc/figures/ternion_tag1_routed.png
   :width: 320

The picture shows the routed layout of run tag1, drawn by ``make picture
PICTURE_STAGE=final`` from its final DEF.
