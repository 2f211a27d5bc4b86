.. ============================================================================
.. place1_forwarded_clock.rst : output bus against an ideal forwarded clock
.. ============================================================================

===================================================
place1 and place2: the forwarded clock at placement
===================================================

The first placement (``make ci-flow`` at commit e7d6d13, before the fix
below) reported WNS -0.954 ns and TNS -2.181 ns. Every failing endpoint was
an output of the bus, timed against out_clk::

    Startpoint: u_core.u_out_tx.out_data[6]$_DFF_PN0_ (clocked by clk_half)
    Endpoint: out_data[6] (output port clocked by out_clk)
      5.770   data arrival time   (4.511 ns of it in the output pad at 10 pF)
     12.766   clock out_clk (rise edge)
      0.000   clock network delay (propagated)
     -0.954   slack (VIOLATED)

Cause: before the tree is built clk is ideal, so out_clk, a generated clock
on the port behind out_clk_q and its own pad, also arrived with no delay,
while the bytes carried the 4.5 ns of their pads. The real forwarded clock
passes the same pad type into the same load.

Fix: the place stage measures the rising arcs of out_clk_q and of the out_clk
pad on the placed cells and gives their sum to out_clk as source latency
(5.750 ns). After the tree the timer traces the clock itself.

==========  =========  =========  =================================
Run         WNS (ns)   TNS (ns)   Worst endpoint
==========  =========  =========  =================================
place1      -0.954     -2.181     out_data[6]
place2      +0.879      0.000     lane 2 partial product register
==========  =========  =========  =================================

The worst core path after the fix runs from the coefficient capture register
of u_coef_a into a lane's partial product. The macro read paths keep between
1.20 ns (weights) and 2.36 ns (coefficients) of setup slack, against the
0.5 ns target.
