.. ============================================================================
.. spare2_metal_only.rst : metal-only ECO stage on the release 1.3 base
.. ============================================================================

=============================================
spare2: metal-only ECO on the spare cells
=============================================

Run spare2 takes the release 1.3 base (run base3, final DEF MD5
cf35c58a667c, rebuilt with ``make final``) through the metal-only ECO stage
of plan sections 14.3 to 14.6 (``make spare-eco``). Two patches were run.
The monitor-end patch of review finding M1 is eco/m1_monitor_end.patch. A
stand-in patch, kept outside the repository, changes the end of a monitor
run in rtl/noise_monitor.sv alone (an extra end term on the last set of an
overscan pixel of the monitor channel); it gives the stage a change that
fits the spares, so that every step and check could run on the base. The
stand-in passes. The monitor-end patch does not fit the spares within the
reach, and at a wider reach it misses setup (section 3).

1. Stand-in patch
=================

The comparison found 9 changed register pins in the noise monitor, all
behind one net. A new driver of that net, proved equal, takes 7 copied
gates, against 35 copied pin by pin. The mapping and the dead logic, from
build/ternion_eco/spare/plan.rpt::

    compared gates       7
    mapped gates         9
    nets driven anew     1
    changed pins         9
    dead cells tied      1
    farthest spare (um)  188.3
    dead     _26033_ sg13g2_nand3b_1 tied to spare_c3_r4_tie4

The nine spares are two inverters, three NOR2, two O21AI, a NAND2 and an
A22OI of clusters c3_r2 and c3_r3. The change's final DEF has the MD5 sum
eee5f27c08bf. The router stage took 10 s and closed
in one round with every other net held, and the final stage found no
routing, antenna or electrical violation and no open supply pin. The
figures of the base and of the change (flow's timing, slow and fast
corners, every mode) are given below.

=======================================  ==========  ==========
Figure                                   Base        Stand-in
=======================================  ==========  ==========
Setup WNS, func (ns)                     +0.196      +0.197
Setup WNS, test modes (ns)               -0.026      -0.025
Hold WNS (ns)                            +0.059      +0.057
Setup, hold slack through the spares     n/a         +0.875, +0.846
Cells added, removed, resized, moved     n/a         0, 0, 0, 0
Nets rerouted                            n/a         29
Routing violations, antenna nets         0, 0        0, 0
make spare-eco, with synthesis           n/a         60 s
=======================================  ==========  ==========

The test-mode figure of -0.026 ns is the base's own, on the forwarded clock
out_clk, which the flow times with both corners in one session; the
sign-off gives the base +0.350 ns (run base3). The stage holds the change
to that figure.

The layout comparison (build/ternion_eco/final/changes.rpt) lists the mask
layers that changed::

    layers changed       9  Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
    layers held          TopMetal1 TopMetal2 TopVia1 TopVia2
    layer        pieces added  removed
    Metal3                426      260
    Metal4                  0       98
    Metal5                  0       26

No wire was added above Metal3. Metal4, Metal5, Via3 and Via4 change only
because the rerouted nets lose their old wires there, mostly the long nets
of the monitor's inputs that gain a spare load. The GDS comparison
(``make check-spare-fill``) found Activ, GatPoly, TopMetal1 and TopMetal2
identical to the base's, their fill included, the fill of Metal2 to Metal5
redrawn, and the fill of Metal1 unchanged, since its few new pieces lie
where no fill fits. The hand-off views (``make views
HANDOFF_DIR=build/ternion_eco``) were written in 12 s, and the chain trace
of the changed database equals the base's list (8 chains, 717 to 718
flops).

2. Sign-off of the stand-in
===========================

The sign-off command ran with a copy of the configuration that names the
change's layout, its synthesized netlist and the patched design, and a
``[frozen]`` table with the base's final DEF as its start,
``keep = ["ports", "pins", "pin_order", "outline", "base_layers"]`` and
TopMetal1, TopVia1, TopMetal2 and TopVia2 held::

    PASS  frozen       9 of 9 items passed
    PASS  equiv        6 of 6 items passed
      registers: 5737 of 5737 registers' next states proved equal

Its figures ``cells_added`` to ``cells_moved`` are 0, and ``nets_rerouted``
is 29, the count of the layout comparison.

3. Monitor-end patch
====================

The patch changes the next state of the monitor's ``state[0]`` alone. The
cheapest way that was proved keeps the old next state and puts an AND
behind net ``_19102_``, whose other input is a copy of 24 gates of the new
netlist, mostly the new following-overscan and idle terms and the column
compare that the base only has merged with other terms. A first way of 8
gates and an AND, which the random words accepted before ways were proved,
was refused by the sign-off's equivalence check on a development base::

    FAIL  equiv        5 of 6 items passed
      registers: 1 of 5737 registers' next states differ from the
      synthesised netlist: u_core.u_noise_monitor.state[0]

Within 230 um of the cone lie two clusters, with 26 combinational spares.
The cone maps onto 38 spares, then onto 54 and 66 as NAND2 and O21AI run
short and are barred, and the stage stops::

    spare_patch: no free spare of type inv (sg13g2_inv_1) within 230 um of
    (1153.9, 1268.2) for mapped gate _106_

With ``SPARE_REACH_UM=350`` (run spare3) the cone maps onto 38 spares and
routes clean in three rounds with 112 nets rerouted, but the final stage
fails on setup through the spares::

    worst slack -0.544 ns against -0.026 ns, through the spares -0.544 and
    0.593 ns

The path runs from ``u_reg_file.monitor_lines[1]`` through the old compare
logic, which arrives at 6.5 ns, and then seven spare levels with wires of
up to 300 um to ``state[0]``. Before the gates were moved to shorten their
wires it missed by 1.53 ns. The change needs a smaller cone, spares closer
to the monitor, or repair with spare buffers, which the stage does not do.

3.1 Further attempts
--------------------

Run spare4 (d94b811) tried the monitor-end patch twice more. With the
idle term read from the base's DP_IDLE net, which also waits for the
result queue, the cone stayed at 24 gates, mended at another net, and
mapped onto 28 spares at 350 um, but missed setup by 2.33 ns: the base's
own comparator gate _26040_ (sg13g2_nand2b_1), beside ``state[0]``, now
drove a wire to a spare 430 um away, 0.225 pF at a slew of 2.09 ns. That
variant of the patch was not kept. The gates were then placed by the
cone's late, combinational inputs and its sinks alone, since a register's
output has time for a long wire, and with the kept patch the cone mapped
onto 33 spares at 320 um and missed by 0.680 ns::

    _26046_/Y (sg13g2_nor4_2)          1.783    5.805
    spare_c2_r3_nand21/Y (sg13g2_nand2_1)  3.149    8.954   0.279 pF
    ...
    u_core.u_noise_monitor.state[0]$_DFFE_PN0P_/D   10.325
    -0.680   slack (VIOLATED)

The cause is the floorplan of the change. ``state[0]`` and its line
compare sit at (1,039, 1,410) um, north of u_coef_a, while the crosstalk
array's pixel state, from which the following-overscan term comes, lies
south of it at about (1,070, 1,070) um. No wire crosses u_coef_a upright
(plan section 8.3), so a net between the two goes round the macro's east
end, and the spare distance of the stage, taken in x plus y, counts
clusters c2_r3 and c3_r3 south of the macro as near the monitor when
their wires run 700 um and more. Only c3_r4, c2_r4 and c3_r5 lie north of
the macro within 230 um of ``state[0]``, with 39 combinational spares
between them, against the 33 to 38 that the cone maps onto. The array's
column compare, which the new term needs between pixels, also arrives
late (the overscan test of the next column is timed to the array's own
pixel register), so a term built from it 500 um away has about 1.2 ns for
its gates and wire. No attempt met timing, and the change stays listed in
signoff/pending with the best figure, -0.544 ns (run spare3).

A base for such a change would carry the decision in a register: the set
tag has a bit, overscan_first, which no unit reads, and a last-overscan
bit in its place, kept by synthesis, would bring the end condition to the
monitor's own tag. That needs a new layout of the base, not a metal-only
change.

4. Development
==============

The stage was first built on a scratch base, the release 1.2 layout with
42 clusters dropped into free sites by a script outside the repository. Its
findings went into the stage as follows.

* Copying the changed registers' cones one by one, as the functional ECO
  does, gave 35 gates and 48 spares for the stand-in. Mending the net that
  the changed pins share takes 7.
* The first detailed route left two violations between a new net and a
  held neighbour at a spare's pins. The held nets that the router names
  are now released and routed again, and where a violation names only a
  cell's own pin, the held nets within a micron of it.
* Keeping the wire of a net that only gains a pin, as special boxes of
  the same net, was tried and dropped: the router routed the whole net
  again over its own boxes, and left 25 violations after ten minutes.
* On the scratch base the stand-in also passed the sign-off's frozen and
  equiv checks, and the frozen check failed, as it must, with Metal4 among
  the held layers, on the 19 vias and wires that the rerouted nets left
  there.

5. Bad cases
============

``make spare-eco-bad`` maps the stand-in again with every spare inverter
taken out of the base's list, and the mapping fails on the type::

    spare_patch: no free spare of type inv (sg13g2_inv_1) within 230 um of
    (1185.4, 1076.9), which every mapping needs

The layout comparison fails on the base's final DEF with one cell
(``_24492_``) moved by a site, and names it. Neither case needs the change
to fit, so both also ran on the monitor-end patch, whose cone failed the
same way at (1118.3, 1183.4). ``make check-spare-fill-bad`` fails the GDS
comparison on a fill box added on TopMetal2 and without a file.

6. Not checked
==============

No change that needs a new register was run: such a change fails, since
the stage maps no register onto a spare flop. Timing is not repaired by the
stage. A way that the proof refuses is dropped without telling whether it
was wrong or only not reduced, so a cheaper correct way can be missed. Of
the sign-off only frozen and equiv were run on the change, and the
project's gate-level checks not at all.
