.. ============================================================================
.. decks1_macro_gap.rst : first DRC and LVS of the chip GDS
.. ============================================================================

==================================
decks1: first DRC and LVS
==================================

The first GDS (commit f52be47) passed LVS and failed DRC on 12 rules in
27 minutes::

    fail rule/NBL.c: 4, rule/NBL.d: 8, rule/NW.b1: 3   at x 1419.20 and 1182.08
    fail rule/M2Fil.b: 64, M3Fil.b: 21, M4Fil.b: 5, M5Fil.b: 1
    fail rule/metal1_filler_Offgrid: 9888, and the same on Metal3 to TopMetal2

The well markers lay where u_tmpl_a met u_tmpl_b and u_coef_b, 0.32 um
apart. The floorplan let pinless side edges abut, but the macros' wells
run to their edges and need 3.2 um of p-well between n-buried-layer
regions. Fix (commit a898d60): 5 um between macros side by side, and a core
wide enough for u_coef_b, both templates, two gaps and a 16 um west strip
on the south edge (1,284.48 x 1,285.20 um at 52.19%).

The fill markers came from a GDS streamed before the fill script snapped
each box to the 5 nm grid and added 10 nm to every fill space. The GDS
streamed again shows no fill box off the grid on any layer.

The bond pads' markers against their I/O cells (667, rule Pad.fR) are
counted by sign-off as the kit's own and not as failures.
