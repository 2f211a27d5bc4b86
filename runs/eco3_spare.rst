.. ============================================================================
.. eco3_spare.rst : metal-only ECO on a development base with spares
.. ============================================================================

==================================================
eco3: metal-only ECO on spare cells, development
==================================================

Run eco3 develops the metal-only ECO stage of release 1.3 (plan section 14,
``make spare-eco``) before the base flow with spare cells exists. Its base
is therefore the release 1.2 final layout (DEF MD5 5971ed471099, rebuilt
with ``make final``) with 42 spare clusters dropped into free sites by a
script of the build folder that is not part of the flow. The clusters
stand on a 7 by 7 grid of 183 um pitch, less the points inside the macros
and their halos, and each holds one flop and its gate, two inverters, two
NAND2, two NOR2, one each of the other types and four ties. Their inputs
are tied, their outputs open, and the flops hang on the core clock, reset
and scan enable, but not in the scan chains. The base's timing, routing
and spare list stand in for those of the real base, and the run gives no
figure of release 1.3 itself.

Two patches were run. The stand-in changes the end of a monitor run in
rtl/noise_monitor.sv alone. The monitor-end patch of review finding M1 is
eco/m1_monitor_end.patch as it stood on its own branch. Each ran with
``SPARE_BASE=build/dev/base/final`` and ``ECO_PATCHES`` naming the patch.

1. Mapping
==========

The comparison works on the base's routed netlist, so that the nets it
reuses are those of the layout. Its first form copied the new netlist's
cones register by register, as the functional ECO does, which gave 35 gates
and 48 spares for the stand-in, 12 of them inverters, more than the
clusters near the monitor hold. Mending the one net that the changed pins
share needs 7 gates. The first run of the monitor-end patch then took an
AND behind the old next state of the monitor's ``state[0]``, with 8 copied
gates, which the random words accepted and the sign-off's equivalence check
refused::

    FAIL  equiv        5 of 6 items passed, 58 s
      registers: 1 of 5737 registers' next states differ from the
      synthesised netlist: u_core.u_noise_monitor.state[0]

The end terms of that patch rest on wide idle and decode terms that even
random words almost never make true. Every way is now proved by building
the miter of the patched and the new cones with proof, and a quarter of the
words are drawn mostly 0 and a quarter mostly 1. The results are given
below.

=======================================  =================  =================
Figure                                   Stand-in           Monitor end (M1)
=======================================  =================  =================
Changed register pins                    9                  1
Ways found, proofs run                   18, 1              6, 3
Way taken                                new driver of      copy of the new
                                         ``_01960_``        next state
Gates copied                             7                  28
Spares after mapping                     8                  39
Dead cells tied                          1 (``_26033_``)    0
Farthest spare from its anchor (um)      130.2              n/a
=======================================  =================  =================

The monitor-end patch does not fit the development base. Its 28 gates map
onto 39 spares (13 NOR2, 7 O21AI, 5 each of AND2, INV and NAND2, 3 A21OI
and an A22OI), more than the clusters within 230 um of the monitor hold,
and the stage stops as it must for a type that no spare in reach
provides::

    spare_patch: no free spare of type a21oi (sg13g2_a21oi_1) within 230 um of
    (1079.7, 1352.7) for mapped gate _075_

2. Routing
==========

The first detailed route of the stand-in left two violations between a new
net and a held neighbour at a spare's pins::

    violation type: Short
      srcs: net:net2901 net:eco_spare_net_6
      bbox = (1184.5400, 1161.9950) - (1184.7400, 1162.2850) on Layer Metal2

The held nets that the router names are now released and routed with the
touched nets in a second round, which closed. On the monitor-end patch one
violation then named only a cell's own pin, so held nets with metal within
a micron of such a violation are released as well, and a later round draws
the router's choices with a seed of its own. Keeping the wire of a net that
only gains a pin, as special boxes of the same net, was tried and dropped:
the router routed the whole net again over its own boxes, and left 25
violations after ten minutes.

3. Figures
==========

The flow's figures of the stand-in before and after the change are given
below (slow and fast corners, every mode, extracted wires).

=======================================  ==========  ==========
Figure                                   Base        Stand-in
=======================================  ==========  ==========
Setup WNS (ns)                           +0.042      +0.042
Hold WNS (ns)                            +0.055      +0.055
Setup, hold slack through the spares     n/a         +1.064, +0.820
Cells added, removed, resized, moved     n/a         0, 0, 0, 0
Nets rerouted (touched 28, released 9)   n/a         37
Routing violations, antenna nets         0, 0        0, 0
Electrical violations                    0           0
Stage run time, make spare-eco           n/a         3 min 13 s
=======================================  ==========  ==========

The layout comparison (build/ternion_eco/final/changes.rpt) lists the
mask layers that changed::

    layers changed       9  Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
    layers held          TopMetal1 TopMetal2 TopVia1 TopVia2
    Metal4                  0      224
    Metal5                  0       67

No wire was added above Metal3. Metal4, Metal5, Via3 and Via4 change only
because the rerouted nets lose their old wires there, mostly the long nets
of the monitor's inputs that gain a spare load. The GDS comparison
(``make check-spare-fill``) found TopMetal1, TopMetal2, Activ and GatPoly
identical to the base, fill included, and the fill of Metal1 to Metal5
redrawn. Its bad cases failed as they must, on a fill box added on
TopMetal2 and without a file.

The sign-off command, run with a copy of the configuration that names the
change's layout and synthesized netlist and a ``[frozen]`` table with the
base's DEF as its start, ``keep = ["ports", "pins", "pin_order",
"outline", "base_layers"]`` and the four TopMetal and TopVia layers held,
gave::

    PASS  frozen       9 of 9 items passed
    PASS  equiv        6 of 6 items passed
      registers: 5737 of 5737 registers' next states proved equal

with ``cells_added`` to ``cells_moved`` at 0 and ``nets_rerouted`` at 37,
the count of the layout comparison.

4. Not checked
==============

The base is not the base flow's, so the spare grid, the spare flops'
scan chains and the timing of the real base are untried. No change that
needs a new register was run: such a change fails, since the stage maps no
register onto a spare flop. Timing is not repaired by the stage, which
fails on any negative slack. A way that the proof refuses is dropped
without telling whether it was wrong or only not reduced, so a cheaper
correct way can be missed. The views (``make views``) and the other
sign-off checks were not run on the change.

5. Bad cases
============

``make spare-eco-bad`` maps the stand-in again with every spare of its
first mapped type taken out of the list, and the mapping must fail on that
type::

    spare_patch: no free spare of type inv (sg13g2_inv_1) within 230 um of
    (1152.3, 1203.3) for mapped gate _08_

The layout comparison must fail on the final DEF with one cell moved by a
site (``_24492_``), and names it. The sign-off's frozen check, run again
with Metal4 among the held layers, failed on the 19 vias and wires that
the rerouted nets left there, as the layout comparison lists them.
