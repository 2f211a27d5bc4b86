.. ============================================================================
.. signoff1_routed.rst : first sign-off runs on the routed layout
.. ============================================================================

==========================================
signoff1: first runs on the routed layout
==========================================

The first sign-off run on the routed layout (the flow of commit 8e91f99
before its last changes, with every check but drc and lvs) failed two
checks::

    FAIL  slack    shift-mode hold: 235 endpoints, 229 from scan_en,
                   -0.57 ns fast, -1.36 ns slow
    FAIL  clocks   adc_clk port skew 0.95 ns, limit 0.6 ns

The flow repaired hold in func alone, so the scan enable's fan-out and the
other capture paths of the shift mode were never repaired. The falling-edge
ADC registers see the pad's slow falling edge and arrived far from the
mean of the rising-edge ones. Fix: the clock and route stages repair shift
and bist as modes of their own, and the clock stage lifts the falling-edge
ADC registers up the tree (to 1.97 ns, against 1.40 to 1.52 ns for the
rest). All 63 slack and 33 clock items then passed.

The next run failed equiv and rtl, with the workload failing on the
netlist in gatesim::

    fail registers: 8 of 5675 registers' next states differ from the
         synthesised netlist: u_core.u_wgt_b.rdata[10], ...

The route stage moves a capture register to another leaf when its SRAM
leads it by more than the window. Its first version took any tree net
with the right arrival, and eight read-data registers of u_wgt_b landed on
the gated clock of the BIST collar of u_wgt_a. Moves are now restricted to
nets below the same clock gate or root. equiv and rtl then passed, and
gatesim passed all nine runs from three random starts and from ones.

On commit f52be47 every check but drc and lvs passed: setup +0.620 ns,
hold +0.045 ns, IR drop 0.10% (1.22 mV), 20.98 mW on the workload run at
the typical corner.
