.. ============================================================================
.. spare5_registered.rst : registered monitor end as a metal-only ECO
.. ============================================================================

==================================================
spare5: registered monitor end on the spare cells
==================================================

Run spare5 takes the release 1.3 base (run base3, final DEF MD5
cf35c58a667c, copied from the build of commit b7c4a29) through the
metal-only ECO stage with the monitor-end change of review finding M1 in
the RTL of record. The RTL registers the monitor's two run-end inputs,
``following_held`` and ``idle_held``, on the free-running clock with the
data path reset, so the change is the first on this base that adds
registers. The stage maps each of them onto a spare flop as plan section
14.1 describes (commit f152f7b, ``make spare-eco``, build folder
/var/cache/ternion/regeco-build). It was one attempt. It routes clean and
meets setup through the spares by +0.971 ns, but it misses hold in the
shift mode by 0.068 ns at the flow's fast corner, and by 0.133 ns in the
sign-off, on ``scan_en`` at the clocked spare flops of cluster c3_r4
(section 4). The change is not signed off.

1. Mapping
==========

The comparison finds three changed register pins: the D pins of the two
new registers, copied pin by pin and proved, and ``state[0]`` of the
monitor, mended by an AND behind net ``_19102_``. From
build/ternion_eco/spare/plan.rpt::

    compared gates       19
    mapped gates         43
    pins moved           5
    changed pins         3
    dead cells tied      0
    reach (um)           230
    longest wire (um)    427.4

The cone falls into three parts, each mapped with its own prices: the
monitor's next state (16 spares), the D cone of ``following_held`` (7) and
the D cone of ``idle_held`` (13). With the two flops, their two clock gates,
two enable inverters and one buffer this takes 43 spares in nine clusters,
as the table below lists.

=============  ==================  ====  ==========================================
Cluster        Centre (um)         Used  Spares
=============  ==================  ====  ==========================================
c2_r2          (915, 915)          1     nor20
c2_r3          (914, 1130)         1     nor20
c2_r4          (914, 1346)         6     a21oi0 inv0 inv1 nand20 nand21 nor21
c3_r2          (1128, 915)         4     inv1 nand20 nor20 nor21
c3_r3          (1128, 1130)        9     flop0 gate0 inv0 inv1 nand20 nand21 nor20
                                         nor21 o21ai0
c3_r4          (1128, 1348)        11    a21oi0 buf0 flop0 gate0 inv0 inv1 nand20
                                         nand21 nor20 nor21 o21ai0
c3_r5          (1128, 1557)        6     a21oi0 inv0 inv1 nand20 nand21 nor21
c4_r3          (1343, 1131)        3     nand20 nor20 o21ai0
c4_r4          (1342, 1399)        2     inv0 nand20
=============  ==================  ====  ==========================================

The column compare that feeds ``following_held`` (gates ``_48018_`` and
``_48022_``, about (1,145, 1,342) um) lies north of u_coef_a, beside the
monitor, while the pixel registers that the term also reads lie just south
of it. The flop of ``following_held`` therefore went north to c3_r4, beside
the late compare, and only the early register outputs cross the macro. The
idle term is built from the array's valid stages and the weighting's
result flag south of the macro, so ``idle_held`` went to c3_r3 and its
output is carried round the east end of u_coef_a on spare_c3_r4_buf0 to
the monitor's gates in c3_r5. Each new register is wired as the table
below gives.

========================  ===========================  =============================
Item                      following_held               idle_held
========================  ===========================  =============================
Spare flop                spare_c3_r4_flop0            spare_c3_r3_flop0
Place (um)                (1,120.1, 1,343.8)           (1,119.1, 1,128.3)
From its late sources     26.5 um                      110.0 um
Clock gate, leaf net      spare_c3_r4_gate0,           spare_c3_r3_gate0,
                          clknet_leaf_39__00246_       clknet_leaf_14__00246_
Gate enable               spare_c3_r5_inv0             spare_c3_r2_inv1
RESET_B                   net4149 (rebuffer4149)       net4149 (rebuffer4149)
Scan chain, after         6, overscan_last[3]          5, active_page
Scan chain, before        6, monitor_lines[3]          5, inflight[4]
========================  ===========================  =============================

Every new net was estimated round the macros. Only the Q net of
spare_c3_r3_flop0 ran longer than 460 um, the stage's buffer length. It
took spare_c3_r4_buf0 350 um from the flop, and the buffered branch runs
210 um to the monitor's gates. The longest new net left is 410 um.
The chain list of the change (build/ternion_eco/spare/scan_chains.txt)
differs from the base's by the two flops alone.

=========  ============  ===========
Chain      Base          Change
=========  ============  ===========
0          718           718
1 to 4     717           717
5          717           718
6          717           718
7          717           717
=========  ============  ===========

The chains stay within 0.14% of each other.

2. Routing and masks
====================

The rewiring touched 102 nets. The router closed in three rounds: the
first left 7 violations and released 10 held nets, the second left 2 and
released 7, and the third was clean, with 119 nets routed (417 s in all,
4 threads). The final stage found
no routing or antenna violation, no open supply pin and no electrical
violation. The layout comparison (build/ternion_eco/final/changes.rpt)
counts 117 nets with new wiring and no cell added, removed, resized or
moved::

    nets rerouted        117
    layers changed       9  Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
    layers held          TopMetal1 TopMetal2 TopVia1 TopVia2
    layer        pieces added  removed
    Metal3               1751      616
    Metal4                  0      190
    Metal5                  0       55

As in run spare2, nothing was added above Metal3. Metal4, Metal5, Via3
and Via4 change only because the rerouted nets lose their old wires there.
The picture shows the spares over the core (used spares white, flops red,
clock gates orange, ties green, other spares blue), drawn by
``scripts/spare_picture.py`` from the change's final DEF and spare list.

.. image:: ../doc/figures/spares_change.png

3. Timing
=========

Each corner was timed in a run of its own on the final DEF and its
extracted wires (flow/ternion/spare_timing.tcl, reports in
build/ternion_eco/timing_slow/slack.rpt and timing_fast/slack.rpt). The
base was timed by the same script on its own final DEF
(build/base_timing). The figures are given below.

=========================  =============  =============  =============  =============
Figure (ns)                Base, slow     Change, slow   Base, fast     Change, fast
=========================  =============  =============  =============  =============
Setup WNS, func            +0.196         +0.192         +3.786         +3.786
Hold WNS, func             +0.307         +0.209         +0.059         +0.058
Setup WNS, shift           -0.026         -0.026         +5.332         +5.332
Hold WNS, shift            +0.285         +0.062         +0.059         -0.068
Setup through the spares   n/a            +0.971         n/a            +5.652
Hold through the spares    n/a            +0.062         n/a            -0.068
=========================  =============  =============  =============  =============

The shift setup figure of -0.026 ns is the base's own, on the forwarded
clock out_clk (run spare2). Before, the worst path of the monitor end ran
through seven spare levels after the compare logic and missed by 0.544 ns
(run spare3). With the registered terms the worst path through the spares
at the slow corner still runs through the old compare logic and then
seven spare levels, now with wires of at most 232 um, and meets::

    _26040_/Y (sg13g2_nand2b_1)           0.480    6.293
    spare_c3_r5_a21oi0/Y (sg13g2_a21oi_1) 0.602    7.164   0.051 pF
    spare_c3_r4_o21ai0/Y (sg13g2_o21ai_1) 0.686    7.850   0.044 pF
    spare_c2_r4_nor21/Y (sg13g2_nor2_1)   0.380    8.508
    u_core.u_noise_monitor.state[0]$_DFFE_PN0P_/D   8.699
    0.971   slack (MET)

The hold miss is at the scan enable of the flops that the change clocks::

    scan_en (in)                                     0.000
    max_cap5236/X (sg13g2_buf_1)          0.164    0.759
    spare_c3_r4_flop0/SCE (sg13g2_sdfrbpq_1)         0.764
    spare_c3_r4_flop0/CLK, clock network  0.907    0.957 with uncertainty
    library hold time                    -0.125
    -0.068   slack (VIOLATED)

The clock arrival of the new flops against their neighbours is given
below (func, in ns).

===========================================  ==========  ==========
Pin                                          Slow        Fast
===========================================  ==========  ==========
spare_c3_r4_flop0/CLK (following_held)       2.308       0.907
clknet_leaf_39 sinks: bist_ctrl.running,     2.110       0.828
spare_c3_r4_gate0
spare_c3_r3_flop0/CLK (idle_held)            1.740       0.710
clknet_leaf_14 sinks: page_ctrl page gate,   1.546       0.630
spare_c3_r3_gate0
Crosstalk array pixel registers              1.868       0.790
                                             to 1.927    to 0.802
===========================================  ==========  ==========

4. Cause of the hold miss
=========================

In the base no spare is a sink of the clock tree, so the spare flops' and
gates' scan enables were never timed. Clocking a cluster for the change
times them in shift, with ``scan_en`` given 0 ns at its port. The scan
enable reaches c3_r4 at 0.764 ns (fast), through the last buffer of its
chain, while the cluster's flops are clocked at 0.907 ns. Their gate takes
clknet_leaf_39, a leaf of registers, and adds its own delay (0.08 ns fast,
0.20 ns slow), so the new flops are clocked after every register around
them. Cluster c3_r3, whose gate took clknet_leaf_14, a leaf that drives a
clock gate, clocks its flops with their neighbours (0.710 ns against 0.790
ns) and keeps +0.054 ns at their SCE in the flow. The sign-off, with its own extraction
and typical corner, finds the same five endpoints, both flops and the gate
of each cluster, the unused second flop of each cluster included::

    FAIL  slack        60 of 63 items passed, 56 s
      fail hold/shift/slow_1p08V_125C: -0.014128 ns (at least 0), scan_en to spare_c3_r4_flop0/SCE
      fail hold/shift/typ_1p20V_25C: -0.092086 ns (at least 0), scan_en to spare_c3_r4_flop0/SCE
      fail hold/shift/fast_1p32V_m40C: -0.13309 ns (at least 0), scan_en to spare_c3_r4_flop0/SCE;
        5 of 18324 endpoints miss, by 0.3987 ns in all
    PASS  electrical   28 of 28 items passed, 56 s

The fix would take the gate's clock from a leaf that drives clock gates, as
c3_r3's did, so that the cluster is clocked one gate delay earlier, and
would move the clusters' SCE pins to a later net of the scan enable tree.
The sign-off's -0.006 ns at c3_r3 shows that the first alone may not be
enough. Neither was tried, since the change was given one attempt.

5. Sign-off checks
==================

Because the change did not close at the stage, only the checks below were
run, each with its own folder, on the change's final DEF and the
synthesized netlist of the RTL of record.

===================  ==========================================  ==============================
Check                Result                                      Folder (build/ = regeco-build)
===================  ==========================================  ==============================
equiv                PASS, 6 of 6 items, 5739 of 5739 registers  build/so_equiv
frozen               PASS, 9 of 9 items, cells_added to          build/so_frozen
                     cells_moved 0, nets_rerouted 117
slack, electrical    FAIL slack (hold, shift, 3 corners),        build/so_slack
                     PASS electrical, setup +0.350 ns
===================  ==========================================  ==============================

The equivalence check paired the two new registers with the spare flops
that hold them (``compared only with scan_en = 0, test_mode = 0``), so no
pending row and no stand-in proof was needed. The whole sign-off and the
hand-off views were not run. The final stage failed on the hold figure and
make removed its database, so ``make gds views`` could not run either.

6. Bad cases
============

``make spare-eco-bad`` passed. The mapping without spare inverters failed
on the type, the mapping without spare flops failed and named the
register, the mapping with a buffer length of 40 um failed on a new net
with no buffer on its way, the mapping with one flop taken out of chain 3
of the base's list failed on that chain, and the layout comparison failed
on a moved cell::

    spare_patch: no free spare of type inv (sg13g2_inv_1) within 230 um of (1116.8, 1306.6), which every mapping needs
    spare_patch: no free spare flop within 230 um of (1144.7, 1341.9) for new register u_core.u_noise_monitor.following_held$_DFF_PN0_
    spare_patch: new net eco_spare_net_1 runs 226 um, and no free spare buffer lies on its way within 40 um of its driver
    spare_patch: build/ternion_eco/spare_bad/cut_chains.txt: chain 3 lists 716 flops, not 717
    moved     _24492_

The corner timing fails with no spare in use, as on the base's own DEF,
and with negative slack through the spares, as on this change at the fast
corner.

7. Not checked
==============

The chain trace of the changed database, the scan-shift check and the
gate-level checks of the changed chip, the GDS comparison of the fill, the
DRC and LVS decks and the whole sign-off were not run. The testbench was
not run on the RTL of record in this run. Each unused second flop of an
opened cluster is clocked with its D tied low, which the equivalence check
accepted, and its power was not measured. The plan of the run was made
with the stage's code before two comments and a report heading changed,
and the same plan was written again from commit f152f7b and compared.
