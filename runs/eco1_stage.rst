.. ============================================================================
.. eco1_stage.rst : repairs on the routed layout as a stage of their own
.. ============================================================================

=======================================
eco1: the ECO stage
=======================================

Until commit f55f5f6 every change made on the routed database stood inside
the route stage: the moves of SRAM capture registers on extracted wires,
the slew and load repair, and the routes that followed them. The route
stage now ends with the routed and extracted database and its figures,
and ``flow/ternion/eco.tcl`` (``make eco``) starts from that database and
its SPEF files. Each pass of the stage writes what it changed to
``build/ternion/eco/changes.rpt``, and the slacks after it to the stage's
figures. Only new and resized cells are legalized, and the nets of every
added, resized or moved cell lose their wires before the router takes
them up again. The final stage reads the ECO database.

Run eco1 (commit 3cbd4f1, then the clock report of the next commits, which
changes no cell) moved no capture register, since every SRAM leads its
capture registers by 0.018 to 0.247 ns, and repaired the four slew misses
that the route leaves::

    pass electrical
      added          8
      removed        0
      resized        3
      moved          1
      rerouted      45
      resized rebuffer2923 sg13g2_inv_2 -> sg13g2_inv_16
      moved rebuffer2923 1089.12 1213.38 -> 1067.04 1194.48

The figures of the route stage, and of the ECO stage before and after its
pass, are given below (flow's own timing, slow and fast corners, every
mode).

===============================  ==========  ==========  ==========
Figure                           routed      after ECO   route4
===============================  ==========  ==========  ==========
Setup WNS, func (ns)             +0.250      +0.252      +0.251
Hold WNS, every mode (ns)        +0.061      +0.061      +0.061
Slew and load misses, core       4           0           0
Cells without fill               34,495      34,503      34,503
Routing violations, antennas     0, 0        0, 0        0, 0
===============================  ==========  ==========  ==========

route4 is the last run in which these repairs stood inside the route
stage (commit 8303343). The final DEF of eco1 holds the same cells, masters
and places as that of route4, component for component, and the same 34,744
nets, of which 33 are routed differently: the router's ECO run in a new
session takes a few of the repaired nets another way. The chip is
therefore not the same DEF, and its sign-off figures are those of the
whole run after this change (``runs/README.rst``).

Not checked here: the stage has not yet met a capture register to move on
this layout, so the lead pass ran only as far as its measurement.
