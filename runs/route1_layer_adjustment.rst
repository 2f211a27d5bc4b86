.. ============================================================================
.. route1_layer_adjustment.rst : global-route overflow at the clock column
.. ============================================================================

===========================================
route1: overflow in the clock column
===========================================

With the global-route adjustments usual for this kit (0.65 on Metal2, 0.5
on Metal3 and 0.15 above) the first global route overflowed::

    [INFO GRT-9010] 126 gcell edges exceed the adjusted capacity by 314 tracks

Every overflowing edge lay in the clock column, between u_coef_a and
u_wgt_b. The macros close Metal1 to Metal4 over most of the core's width,
so every net between the north-west and the south half passes either the
clock column or the 16 um west strip, on the vertical layers Metal2 and
Metal4. Any cut in their capacity there overflows.

===========================  ==================
Metal2 / Metal4 adjustment   overflow (tracks)
===========================  ==================
0.65 / 0.15                  314
0.4 / 0.05                   108
0.2 / 0                      14
0 / 0                        0
===========================  ==================

Fix (commit 8e91f99): Metal2 and Metal4 keep their whole capacity, and the
horizontal layers keep the usual cuts. Detailed routing then closed with no
violation in 8 s. After extraction the irq output failed by 0.019 ns,
because its pad drives 11.8 pF once the bond pad's net is extracted; the
clock stage now clocks the irq, bist_done and bist_fail registers 0.3 ns
earlier, which gave func WNS +0.296 ns at route.

When the core was widened for the macro gaps (commit a898d60), one edge
at the east end of u_coef_a overflowed by a single track at Metal3's 0.5.
Metal3 now keeps 0.4 of its capacity, and the route has no overflow.
