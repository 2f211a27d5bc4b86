.. ============================================================================
.. lib1_revisions.rst : core-cell Liberty 0.1.3 against 0.1.4
.. ============================================================================

=======================================
lib1: core-cell Liberty revisions
=======================================

The layout, the hand-off views and sign-off time the core cells with the
flow platform's Liberty (``$FLOW_HOME/platforms/ihp-sg13g2/lib``), while
the PDK (``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``) holds a later
revision of the same cells. Synthesis reads the PDK's slow corner. Run lib1
compares the two revisions over the cells of the chip, and times the routed
chip of release 1.0 (final DEF MD5 db8427727e91, as in ``release1.rst``)
with each. It was made on commit 45edc04 by::

    make check-liberty-revisions check-liberty-revisions-bad time-liberty-revisions \
        LAYOUT_DIR=/var/cache/ternion/build/ternion

The headers of the six files give the revisions below.

=================  =========================  ==========================
Corner             Flow platform              PDK
=================  =========================  ==========================
slow_1p08V_125C    0.1.3, 13 June 2025        0.1.4, 4 November 2025
typ_1p20V_25C      0.1.3, 13 June 2025        0.1.4, 4 November 2025
fast_1p32V_m40C    0.1.3, 13 June 2025        0.1.4, 4 November 2025
=================  =========================  ==========================

1. What was compared
====================

The cell list holds every master of ``final.v`` and ``final_physical.v``
that the core-cell LEF defines, so pads, bond pads and SRAMs drop out: 55
cells, with the four fill cells and the antenna diode. Both files list the
same 84 cells. ``scripts/compare_liberty.py`` reads each file in full and
compares, for every listed cell at each corner:

* delay (``cell_rise``, ``cell_fall``) and transition (``rise_transition``,
  ``fall_transition``) of every arc, element by element, 16,268 values each;
* pin capacitance (``capacitance``, ``rise_capacitance``,
  ``fall_capacitance``, 360 values) and the capacitance ranges
  (``rise_capacitance_range``, ``fall_capacitance_range``, 480 values);
* setup, hold, recovery, removal and pulse-width tables (608 values);
* cells, pins, arcs and tables present on one side only, functions by
  truth table, area and limits.

Arcs are matched by pin, related pin, timing type and condition, not by
their order in the file. A relative difference is taken against the 0.1.3
value, and values under 0.1 ps or 0.1 fF get none (no value of these
cells is that small). The check bounds delay, transition, pin capacitance
and constraint at 1%, a few times the largest change found, and passes at
all three corners. The capacitance ranges have no bound (section 3).

2. Largest differences
======================

The largest differences per corner and quantity are listed below
(``build/liberty/CORNER.rpt``). Each is given as an absolute value and
relative to 0.1.3, with the cell (prefix ``sg13g2_`` left out), its arc
or pin and the table point. Where the largest relative difference lies
elsewhere, it is given on a row of its own.

======  ===========  ===============  ===========================================  ====================
Corner  Quantity     Largest          Cell and arc or pin                          Table point (ns, pF)
======  ===========  ===============  ===========================================  ====================
slow    delay        4.22 ps, 0.23%   a21oi_2 B1 to Y, when A1 !A2, cell_rise      0.329, 0.360
slow    transition   14.7 ps, 0.39%   a21oi_1 B1 to Y, when !A1 A2, rise_trans.    1.263, 0.300
slow    (relative)   3.1 ps, 0.49%    a22oi_1 A2 to Y, when A1 B1, fall_trans.     0.174, 0.065
slow    capacitance  0.5 aF, 0.01%    a21oi_2 A2 fall_capacitance
slow    cap. range   11.1 fF, 26.5%   inv_16 A rise range, lower end
slow    (relative)   0.94 fF, 80.8%   antennanp A fall range, lower end
slow    constraint   identical
typ     delay        1.37 ps, 0.07%   a21oi_1 A1 to Y, cell_rise                   2.507, 0.180
typ     (relative)   0.57 ps, 0.27%   nand4_1 B to Y, cell_rise                    0.019, 0.065
typ     transition   3.0 ps, 0.16%    nand4_1 D to Y, fall_transition              0.641, 0.180
typ     (relative)   1.8 ps, 0.38%    nand4_1 D to Y, rise_transition              0.097, 0.108
typ     capacitance  0.2 aF, 0.00%    a21oi_2 A2 fall_capacitance
typ     cap. range   11.3 fF, 25.6%   inv_16 A rise range, lower end
typ     (relative)   0.86 fF, 77.4%   antennanp A fall range, lower end
typ     constraint   identical
fast    delay        1.19 ps, 0.10%   a21oi_2 B1 to Y, when A1 !A2, cell_rise      0.174, 0.600
fast    (relative)   0.83 ps, 0.18%   a22oi_1 B1 to Y, when A1 !A2, cell_rise      0.097, 0.108
fast    transition   6.6 ps, 0.42%    a21oi_1 B1 to Y, when !A1 A2, rise_trans.    0.329, 0.300
fast    (relative)   2.4 ps, 0.66%    a22oi_1 B1 to Y, when A1 !A2, rise_trans.    0.097, 0.065
fast    capacitance  0.4 aF, 0.01%    o21ai_1 A1 fall_capacitance
fast    cap. range   12.3 fF, 27.0%   inv_16 A fall range, upper end
fast    (relative)   0.81 fF, 75.3%   antennanp A fall range, lower end
fast    constraint   identical
======  ===========  ===============  ===========================================  ====================

The tables agree within 0.7% and the constraints exactly. Nothing that
timing reads exists on one side only: no cell, pin, arc, table, function,
area or limit is missing or changed. The remaining differences are the
same at every corner:

* 0.1.4 adds ``sdf_edges`` to 28 arcs of the scan flops and the clock gate;
* 27 cells have a new ``cell_footprint`` name (``AO21`` became ``a21o``);
* 10 arcs write their ``sdf_cond`` with ``&&`` instead of ``&``;
* the scan flops write ``clear`` and ``next_state`` with ``!`` instead of a
  trailing ``'``, and the truth tables are the same.

3. Capacitance ranges
=====================

0.1.3 gives every input pin a range of zero width at its rise or fall
capacitance, for example::

    rise_capacitance : 0.00255682;
    rise_capacitance_range (0.00255682, 0.00255682);

0.1.4 keeps the nominal values (within 0.01%) and widens the range on both
sides, by as much as 12 fF (27%) on the input of ``sg13g2_inv_16``, and by
81% of the antenna diode's small capacitance. OpenSTA and OpenROAD
take the range's upper end on late paths and its lower end on early paths,
so under 0.1.4 every data path and launching clock gets a larger load for
setup, and every capturing clock for hold, while the opposite side gets a
smaller one. That is why the ranges carry no bound in the check: a bound
on them would judge the widening, which section 4 measures directly.

4. Slack with each revision
===========================

``scripts/time_liberty_revision.tcl`` reads the routed chip, its SPEF of
the corner, ``constraints/ternion_func.sdc`` with every clock propagated,
one core-cell Liberty, and the PDK's pad and SRAM Liberty of the same
corner, as ``signoff/ternion.toml`` names them (SRAMs at
``fast_1p32V_m55C`` in the fast corner). One corner is loaded per session,
with four threads. The view ``def`` is the final DEF, whose SPEF is fully
annotated. The view ``netlist`` is ``final.v``, which lacks the antenna
diodes and bond pads, so 32 drivers are partly annotated. Each session
gave the worst slack below, in ns, with mode func.

=======  ======  =====  ==========  ==========  ======  ====================
View     Corner  Check  0.1.3       0.1.4       Change  0.1.4 without ranges
=======  ======  =====  ==========  ==========  ======  ====================
def      slow    setup  +0.253      +0.219      -0.034  +0.253
def      fast    hold   +0.061      +0.044      -0.017  +0.061
netlist  slow    setup  +0.623      +0.259      -0.364  +0.623
netlist  fast    hold   +0.061      +0.044      -0.017  +0.061
=======  ======  =====  ==========  ==========  ======  ====================

The last column is 0.1.4 with its two range lines removed (``grep -v
_capacitance_range`` into the build folder). It equals 0.1.3 to the
picosecond, so the table changes of section 2 move no slack, and the
ranges account for all of the change.

The five worst endpoints of each session follow (``build/liberty/timing/``,
prefix ``u_core.`` and flop suffixes left out).

::

    def/slow setup                                              0.1.3    0.1.4
    u_bist_ctrl.fail -> bist_fail                               0.253    0.219
    u_reg_file.irq -> irq                                       0.318    0.292
    u_bist_ctrl.done -> bist_done                               0.319    0.290
    u_weighting.weight[11] -> u_weighting.product_high[24]      0.623    0.259
    u_weighting.weight[0] -> u_weighting.product_low[25]        0.671        -
    u_weighting.weight[11] -> u_weighting.product_high[25]          -    0.309

    netlist/slow setup
    u_weighting.weight[11] -> u_weighting.product_high[24]      0.623    0.259
    u_bist_ctrl.fail -> bist_fail                               0.627        -
    u_weighting.weight[0] -> u_weighting.product_low[25]        0.671        -
    u_weighting.weight[0] -> u_weighting.product_low[26]        0.671        -
    u_weighting.weight[11] -> u_weighting.product_high[25]      0.672    0.309
    u_xtalk_array.g_lane[0].u_lane.stage_first[4]
        -> u_xtalk_array.g_lane[0].u_lane.g_half[1].accumulator[35]  -    0.369
    u_coef_a.rdata[22] -> u_xtalk_array.g_lane[1].u_lane.partial_low[23]
                                                                    -    0.378
    u_weighting.difference[4] -> u_weighting.product_low[25]        -    0.381

    def/fast and netlist/fast hold (the same in both views)
    u_weighting.template_addr[7] -> u_tmpl_a.u_macro/A_ADDR[7]  0.061    0.044
    u_weighting.template_addr[0] -> u_tmpl_a.u_macro/A_ADDR[0]  0.067    0.050
    u_weighting.stage_channel[7][0] -> u_weighting.last_sum[6]  0.082    0.062
    u_weighting.template_write_data[6] -> u_tmpl_b.u_macro      0.082        -
    u_xtalk_array.sample_index[2] -> u_coef_a.u_macro/A_ADDR[3] 0.083    0.065
    u_reg_file.buffer_data[4] -> u_coef_b.u_macro/A_DIN[52]         -    0.061

A dash marks an endpoint outside that session's five. In the netlist view
bist_fail moves from +0.627 to +0.592 ns, irq from +0.692 to +0.666 ns and
bist_done from +0.693 to +0.663 ns.

The worst register path, ``weight[11]`` to ``product_high[24]``, runs
through 30 logic cells. Under 0.1.4 their loads are 4 to 14% higher on the
late side (8% on average), and the path from the flop's output to the
capturing flop takes 6.626 ns instead of 6.277 ns. Some of its stages, from
``report_checks -through`` the flop's output ``-to`` the capturing flop
in each session::

                                          0.1.3             0.1.4
                                          cap     time      cap     time
    weight[11]$_DFF_P_/Q (sdfrbpq_1)      0.1511  2.8870    0.1526  2.9105
    _27454_/Y (o21ai_1)                   0.0132  3.2679    0.0143  3.3112
    _27456_/X (or2_1)                     0.0358  3.7446    0.0381  3.8048
    _28027_/X (xor2_1)                    0.0039  9.1635    0.0041  9.5365
    data required time                            9.7870            9.7954
    slack                                         0.6234            0.2588

The output paths lose only 0.03 ns, because most of their delay is the
output pad driving its board load, and the pad's Liberty is the same in
both sessions. The hold path into ``u_tmpl_a`` loses 0.018 ns. The
launching clock arrives 0.009 ns earlier and the data is 0.003 ns faster.
The capturing clock arrives 0.011 ns later, less 0.006 ns of larger
reconvergence credit, and the macro's hold time is 0.001 ns longer.

5. What it means for the signed-off slack
=========================================

Sign-off gave setup +0.580 ns (bist_fail) and hold +0.064 ns (template_addr[7]
into u_tmpl_a) with 0.1.3 (``signoff5_worst_paths.rst``). This STA with
0.1.3 gives the same hold slack to within 0.003 ns. Its setup figure
depends on the view. The netlist view gives bist_fail +0.627 ns, with the
pad driving the board's 10 pF (pad delay 4.483 ns against sign-off's
4.489 ns). The def view adds the bond pad and its wiring, 11.8 pF at the
pad's output, and gives +0.253 ns, as the flow itself reports for the
routed layout (run eco1, +0.252 ns). Inside the core this STA gives
``weight[11]`` to ``product_high[24]`` +0.623 ns, against sign-off's
+0.718 ns. That 0.095 ns was not traced.

The change from 0.1.3 to 0.1.4 is the same in both views, so it can be
carried over to sign-off's figures. With 0.1.4, the worst setup path moves
from the status outputs to the multiplier path ``weight[11]`` to
``product_high[24]``, at about +0.718 - 0.364 = +0.35 ns, and bist_fail
falls to about +0.545 ns. Hold falls to about +0.064 - 0.017 = +0.047 ns.
Every path keeps a positive margin, so the layout as signed off would also
meet timing with the PDK's revision, but its setup margin would be about
40% smaller than sign-off shows. These sums assume that sign-off's
engine reads the ranges as OpenSTA does. Sign-off itself was not run with
0.1.4, because its configuration and the layout are frozen.

6. Bad case
===========

``make check-liberty-revisions-bad`` compares the platform's slow corner
with copies that ``tests/cases/liberty_bad_table.py`` writes to
``build/liberty/bad/``. One has the delay of ``sg13g2_nand2_1`` from A to
Y (``cell_rise``, row 3, column 3) raised by 5%, and one lacks the arc from
B to Y of ``sg13g2_nor2_1``. Both fail with status 1 on that table or arc::

    liberty_bad_table: build/liberty/bad/value.lib: sg13g2_nand2_1/Y: cell_rise [3][3] 0.491558 -> 0.516136
    FAIL  delay 5.00% > 1% sg13g2_nand2_1 / pin(Y) / timing(A, combinational) / cell_rise
          at input_net_transition 0.3294, total_output_net_capacitance 0.0648
    FAIL  1 item,  0.1.3 -> 0.1.3, 55 cells, bounds: delay 1%, transition 1%, capacitance 1%, constraint 1%

    liberty_bad_table: build/liberty/bad/arc.lib: sg13g2_nor2_1/Y: removed the arc from B
    FAIL  only in old sg13g2_nor2_1 / pin(Y) / timing(B, combinational)
    FAIL  1 item,  0.1.3 -> 0.1.3, 55 cells, bounds: delay 1%, transition 1%, capacitance 1%, constraint 1%

A file cut at line 20,000, a missing file and a list with a cell that
neither file holds stop the comparison with status 2::

    compare_liberty: cannot run: build/liberty/bad/cut.lib:20000: file ends inside a statement
    compare_liberty: cannot run: no file build/liberty/bad/missing.lib
    compare_liberty: cannot run: cells of the list not in both libraries: sg13g2_nand5_1 (absent from ...)

By hand, a dropped semicolon, a stray colon, a value that is not a number,
a values row too few and a pair of files of different corners also
stopped it with status 2.

7. Not checked
==============

* Power: 1,420 internal and leakage power tables and values per corner were
  not compared.
* The 29 cells that the chip does not use. The same comparison over all
  84 cells (``build/liberty/all/``) fails at every corner (12, 3 and 7
  items), on flops that the chip does not hold: the pin capacitance of
  RESET_B of ``sg13g2_sdfrbp_1`` and ``sg13g2_sdfrbp_2`` moves by up to
  5.7%, and constraint tables of ``sg13g2_dfrbpq_1``, ``sg13g2_dfrbpq_2``,
  ``sg13g2_sdfrbp_1`` and ``sg13g2_sdfrbp_2`` by up to 3 ps (27.7% of a
  9.3 ps recovery time). A change that brings these flops into the chip
  must compare them again.
* Timing of modes shift and bist, the typical corner, hold at the slow
  corner and setup at the fast corner. Mode bist shares the functional
  constraints.
* Sign-off's own timing with 0.1.4, and the 0.095 ns between this STA and
  sign-off on the worst register path.
* The pad and SRAM Liberty, which are the same files in both sessions, and
  the pad Liberty of the flow platform, which the layout reads instead of
  the PDK's.
