.. ============================================================================
.. cts1_clock_column.rst : first clock tree from the clk pad
.. ============================================================================

===================================
cts1: clock tree from the clk pad
===================================

The first clock tree was built from the clk pad with the tree builder's own
settings, on the placed database of commit 748debc. Its first branch ran
diagonally across u_coef_a, whose Metal1 to Metal4 blockage the buffers
then had to go round. The tree had 11 levels::

    clk insertion        1.67 to 2.63 ns
    func setup WNS       -0.51 ns   (before repair)
    func hold WNS        -1.32 ns   (before repair)

Cause: nothing tied the root to the clock column, which the floorplan keeps
free for the trunk from the north pad to the core centre. The builder
placed its first buffers by the centre of the sinks, inside the lane band.

Fix (commit 8e91f99): clock.tcl places the root buffer at the top of the
clock column and the trunk buffer at its foot, keeps both out of the
builder's reach and builds the tree below the trunk with fanout 8 and a
0.15 ns skew bound. The SRAM clock pins are then set 0 to 0.3 ns ahead of
their capture registers, and the status and falling-edge ADC registers are
lifted toward their port budgets.

==================  ============  ============
Figure              cts1          clock stage
==================  ============  ============
clk insertion (ns)  1.67 to 2.63  1.65 to 1.91
clk skew (ns)       0.96          0.26 slow, 0.11 fast
func setup WNS      -0.51         +0.446
func hold WNS       -1.32         +0.100
==================  ============  ============

The builder reports that it cannot bring clk's skew under about 0.145 ns
with this floorplan, so the 0.15 ns bound is not met at the slow corner;
sign-off's clocks check, which holds port registers to their mean arrival,
passes.
