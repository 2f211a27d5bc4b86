.. ============================================================================
.. spare1_base.rst : the release 1.3 base layout with spare cells
.. ============================================================================

=================================================
spare1: the release 1.3 base layout with spares
=================================================

The base of release 1.3 is a new layout of release 1.2's RTL with the spare
clusters of plan section 14.1. Run base3 is its sign-off with ``--record``
in the project's home, ``signoff run signoff/ternion_base.toml --record`` on
the layout of commit b7c4a29: SIGNOFF PASS, 29 passed, in 26 minutes. Its
final DEF has the MD5 sum cf35c58a667c, and it is the start of the
metal-only ECO (run spare2). The runs that led to it are given in section 3.

1. Spares
=========

The place stage puts 32 clusters on the 6 by 6 grid. The cells by type,
from the final stage's spares.tsv, are given below.

===================  =====  =======================================
Cell                 Count  Use
===================  =====  =======================================
sg13g2_sdfrbpq_1     64     spare flops, two a cluster
sg13g2_slgcp_1       32     the clusters' clock gates
sg13g2_inv_1         64
sg13g2_nand2_1       64
sg13g2_nor2_1        64
sg13g2_a21oi_1       32
sg13g2_o21ai_1       32
sg13g2_a22oi_1       32
sg13g2_xor2_1        32
sg13g2_xnor2_1       32
sg13g2_mux2_1        32
sg13g2_buf_2         32
sg13g2_tielo         160    five a cluster, at most 8 inputs each
===================  =====  =======================================

The spares take 9,057 um2 and the tie cells 1,161 um2. Every register of
the core lies within 214 um (x plus y) of a cluster centre, 102.8 um on
average. The picture shows the spares over the macros (flops red, clock
gates orange, tie cells green, other spares blue).

.. image:: ../doc/figures/spares_base.png

On the workload the 672 spare and tie cells draw 0.11 uW in all, leakage
alone, at the typical corner. The sign-off notes that the 64 spare flops'
reset pins are timed in no mode, since their clock gates are closed.

2. Figures against release 1.2
==============================

The base's sign-off figures are given below beside those of release 1.2
(run so10, commit 553bd94).

==============================  ==============  ==============
Figure                          Release 1.2     Base (base3)
==============================  ==============  ==============
Setup slack                     +0.399 ns       +0.350 ns
Hold slack                      +0.046 ns       +0.036 ns
Core power on the workload      6.002 mW        6.004 mW
Workload energy                 6,350 nJ        6,351 nJ
Chip power                      15.018 mW       15.022 mW
Static IR drop                  0.061%          0.064%
Cell area                       662,309 um2     663,668 um2
Wire length                     1.719 m         1.748 m
Routed cells                    36,149          35,789
Macro read slack (least)        1.176 ns        1.174 ns (wgt_b)
Scan chains                     717 to 718      717 to 718
clk plain register spread       0.330 ns        0.299 ns
Mutants caught                  29/30, 19/20    29/30, 19/20
Coverage, lines and branches    99.58, 98.50%   99.58, 98.50%
==============================  ==============  ==============

The setup figure is that of the status pins in mode shift. The worst
register path at the slow corner is the weighting unit's product stage
(difference[7] to product_low[26], +0.814 ns), and the worst hold the
template address into u_tmpl_b at the fast corner (+0.036 ns), as in
release 1.2. The clk spread is the flow's figure at the ECO stage: the
spare clusters' clock gates are no sinks, so the tree is the release 1.2
tree on a slightly different placement.

3. Runs that led to base3
=========================

Run base0 (commit 2488c8e) put the clusters in and overflowed global
routing by one track on two horizontal edges at the east end of u_coef_a
(capacity 27 and 20), which had one track to spare in release 1.2. The
Metal3 adjustment went from 0.4 to 0.3, and base1 (500d893) routed with no
overflow and no DRC fault.

Base1's sign-off failed power, ir, rtl, structure, equiv and crossings,
because each tie net had the name of its tie cell and the sign-off's
netlist reader stopped::

    ERROR: Cannot add cell `\spare_c0_r0_tie0' because a signal with the
    same name was already created

and parasitics failed on the same 160 nets. The tie nets became
<tie cell>_low (25cc962). The first layout also hung the 32 spare clock
gates on the clock tree, which drew 55 uW on the workload, so their CLK was
tied as well.

Run base2, the first route with the gates off the tree, failed the ECO
stage: u_coef_a led one capture register by 0.314 ns after routing (limit
0.3 ns), and the register moves of the ECO stage made the spread no better
(0.087 to 0.314 ns). The ECO stage now tries every clock buffer size for a
macro's tap and capture buffers on the extracted wires and keeps the best
(b7c4a29), which gave 0.033 to 0.261 ns with a sg13g2_buf_2.

=====  ========  ===========================  ========  =======  ========
Run    Commit    Result                       Setup     Hold     Overflow
=====  ========  ===========================  ========  =======  ========
base0  2488c8e   global route overflows       n/a       n/a      2
base1  500d893   sign-off: 6 checks error     +0.391    +0.017   0
base2  (tree)    ECO stage: SRAM lead 0.314   n/a       n/a      0
base3  b7c4a29   SIGNOFF PASS, recorded       +0.350    +0.036   0
=====  ========  ===========================  ========  =======  ========

4. Clean rebuild
================

Run so12 is ``make signoff`` on a clean checkout of commit d94b811, in 36
minutes. It rebuilt the base's final DEF with the same MD5 sum,
cf35c58a667c, and the sign-off of the base gave SIGNOFF PASS, 29 passed,
with the record within 2% of runs/signoff.csv (21 of 21). Every one of the
project's own checks on the base passed, each with its bad case failing as
it must::

    scan shift PASS: 8 chains, 1692 steps at 40 ns
    memory BIST PASS: 7 of 7 cases as expected
    reset X PASS: 6 outputs known for 5000 ns after a 100 ns reset
    ok   wgt_b u_core.u_wgt_b.u_macro 1.174
    ok   latency 21 cycles, limit 32
    floorplan check: 0 faults
    TM2.bR  0 violations

The views, the chain trace, both Liberty revisions and the bad cases of
the functional and metal-only ECO stages passed as well. The run then
failed in ``make signoff-change``, where the monitor-end change could not
be mapped onto the spares within 230 um (runs/spare2_metal_only.rst), and
``make signoff`` ended with status 2 for that reason alone.

Run rel4 is ``signoff run signoff/ternion_base.toml --release`` in the
project's home on commit 351d22f, on the same layout: SIGNOFF PASS, 30
passed, in 25 minutes. No release run was possible for the changed chip,
which was not built.
