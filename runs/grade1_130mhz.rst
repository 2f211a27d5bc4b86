.. ============================================================================
.. grade1_130mhz.rst : the 130 MHz layouts of release 1.5
.. ============================================================================

==============================================
grade1 to grade3: the 130 MHz layouts of 1.5
==============================================

Release 1.5 lays out the RTL of release 1.4 again with the core clock at
7.6923 ns. Three layouts decided the grade. Each one is the whole flow
from synthesis to the final stage (``make final``, 2 min to 2 min 30 s
on 8 threads), judged by the sign-off command's slack and clocks checks,
and the last one by the whole sign-off.

======  ========  ===========================================  ==============================
Run     Commit    Change                                       Sign-off
======  ========  ===========================================  ==============================
grade1  78e82f0   period 7.6923 ns; SRAM clock pins 0.5 ns     slack passes, +0.223 ns; clocks
                  and status registers 1.1 ns scheduled in     fails: status registers 1.140
                  the tree builder                             ns from clk's mean, ADC bus
                                                               0.614 ns from adc_clk's
grade2  95be46c   status registers listed as an offset; a      slack +0.213 ns, clocks and
                  delay cell ahead of adc_clk's rising-edge    electrical pass; LVS and DRC
                  branches                                     pass (on its GDS)
grade3  b648d09   out_clk_q hung where out_clk's lag behind    whole sign-off (run grade3s)
                  the bytes is least at both corners
======  ========  ===========================================  ==============================

1. Clock schedule
=================

Before release 1.5 the SRAM clock pins were tapped after the tree was
built, which led the capture registers by 0.11 to 0.22 ns, and the read
slack of the 512x32 macros came to about 0.41 ns at 130 MHz on the first
placed try. The tree builder now takes a clock latency 0.5 ns below the
tree's on each macro's ``A_CLK`` and ``A_BIST_CLK`` and 1.1 ns below it on
the three status registers, and builds the leads as skew. The routed leads
of run grade3 are given below, with the read slack of each macro (ECO
stage, slow corner).

========  ======================  =============  =============  ==========
Macro     A_CLK arrival (slow)    Lead, slow     Lead, fast     Read slack
========  ======================  =============  =============  ==========
u_coef_a  1.570 ns                0.553..0.613   0.231..0.257   1.770 ns
u_coef_b  1.586 ns                0.492..0.545   0.204..0.227   1.835 ns
u_tmpl_a  1.548 ns                0.596..0.596   0.253..0.253   0.962 ns
u_tmpl_b  1.545 ns                0.577..0.629   0.242..0.264   0.955 ns
u_wgt_a   1.588 ns                0.479..0.533   0.218..0.241   0.716 ns
u_wgt_b   1.589 ns                0.463..0.519   0.212..0.235   0.703 ns
========  ======================  =============  =============  ==========

``A_BIST_CLK`` arrives within 2 ps of ``A_CLK`` on every macro. The plain
registers of clk lie between 1.957 and 2.261 ns at the slow corner, a
spread of 0.304 ns against the tree builder's bound of 0.15 ns (0.288 ns
in release 1.4), and the status registers at 0.948 to 0.950 ns, 1.197 ns
ahead of clk's mean.

2. Port skew
============

Run grade1 failed the sign-off's clocks check in two ways. The status
registers lay 1.140 ns before clk's mean arrival, against 0.5 ns, which
no lead inside the rule can avoid, so they are listed under
``[[timing.offset]]`` with their reason. The falling-edge registers of the
ADC bus trailed adc_clk's mean by 0.614 ns at the typical corner and
0.616 ns at the fast one, against 0.6 ns:

========================  ==============  ==============  ==============
adc_clk register          slow            typical         fast
========================  ==============  ==============  ==============
sample_data (rising)      1.244..1.273    0.782..0.800    0.519..0.529
high_byte (falling)       1.937..1.944    1.499..1.504    1.208..1.212
mean of 341 registers     1.390           0.890           0.596
========================  ==============  ==============  ==============

The input pad passes the falling edge 1.07 ns after the rising one at the
slow corner, and the falling-edge registers already hang on an inverter
high in the tree, so the tree builder could not clock them sooner: a
scheduled latency of -0.4 ns on them left them 1.06 ns off. Run grade2
puts a delay cell (sg13g2_dlygate4sd1_1, chosen among three sizes by the
trail at both corners) ahead of the rising-edge branches that share the
inverter's net. The check then read 0.133, 0.314 and 0.427 ns at the
slow, typical and fast corners.

3. Forwarded clock
==================

The timing simulation of release 1.4's layout (run tsim1) showed
``out_clk`` rising 1.577 to 1.599 core periods after the bytes change,
against 1.5 in interface section 3.3, because ``out_clk_q`` takes clk's
slow falling edge. Run grade3 tries ``out_clk_q`` with its inverter on
each net of the tree above it and keeps the one where the larger lag of
the two corners is least: -0.166 and +0.159 ns on the placed layout,
-0.329 and +0.237 ns on the extracted wires. The timing runs then read
1.457 to 1.491 periods at the slow corner and 1.526 to 1.571 at the fast
one (run tsim2). A move in the tree changes the slow corner's lag about
2.3 times as much as the fast corner's, so the two corners cannot both
reach 1.5. The move costs the output bus 0.3 ns of its setup at the board
and gives it 0.7 ns of hold.

=======================================  ===========  ===========
Figure, slow corner unless stated        grade2       grade3
=======================================  ===========  ===========
Output bus setup at out_clk              +2.695 ns    +2.388 ns
Output bus hold at out_clk (fast)        +1.585 ns    +1.990 ns
Shift mode, out_clk at its port          +0.291 ns    +1.735 ns
Status output irq                        +0.213 ns    +0.156 ns
=======================================  ===========  ===========

4. Worst paths
==============

The worst paths of each mode in the sign-off of run grade3 follow (run
grade3s). The mode bist takes the functional constraints, so its paths
are those of func.

======  ======  =========  =========================================================
Mode    Check   Slack      Path
======  ======  =========  =========================================================
func    setup   +0.156     irq register to the irq pad, slow
func    setup   +0.410     bist_fail register to its pad, slow
func    setup   +0.471     weighting product stage (weight to product_high), slow
func    hold    +0.081     buffer_data[15] to u_coef_a A_DIN, fast
func    hold    +0.083     result queue entry to out_data[7], fast
shift   setup   +1.665     scan_en to out_clk_q, slow
shift   setup   +1.735     out_clk_q to the out_clk pad, slow
shift   hold    +0.081     as func, fast
======  ======  =========  =========================================================

Against the plan's expectations (plan section 6.5) the weighting product
stage came out at +0.471 ns instead of -0.025 ns, the lanes at +0.572 ns
and the monitor's sums at +0.649 ns, since synthesis and repair at the
new period rebuilt those multipliers. No register stage was needed, and
the latency stays at 21 cycles.

5. Power and the layout
=======================

Power on the workload at the typical corner, from the sign-off of run
grade3s, is given below beside release 1.4 (run tag2s).

==============================  ==============  ==============
Figure                          Release 1.4     Release 1.5
==============================  ==============  ==============
Core power                      6.005 mW        6.629 mW
of it the clock network         1.795 mW        2.336 mW
Pads                            9.039 mW        9.839 mW
Static IR drop, worst rail      0.772 mV        0.873 mV
Routed cells                    35,922          36,212
Wire length                     1,774,402 um    1,729,689 um
==============================  ==============  ==============

The core power rises by 10.4%, about as the clock (10.6%), and stays
under the 10.4 mW goal.

.. image:: ../doc/figures/ternion_grade3_routed.png
   :width: 320

The picture is drawn by ``make picture PICTURE_STAGE=final`` from the
final DEF of run grade3 (78a9a90cfcc5).

6. Not run or failed
====================

A flow run with the status registers scheduled 1.3 ns ahead, for more
margin at irq, stopped in global routing with one gcell over by one track
at the west edge of the clock column's top, so the lead stays at 1.1 ns.
One run on the way to grade2 stopped in the same way in the east centre,
and the next change routed. The plan's
budgets of section 6.5 are estimates from release 1.4's reports; the
measured figures are those above.

7. Sign-off runs
================

``signoff run signoff/ternion.toml --record`` on the layout of run grade3
(run grade3s, at 1773e82) ended as follows, in 29 minutes.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 82 s
   PASS  crossings    16 of 16 items passed, 90 s
   PASS  equiv        6 of 6 items passed, 112 s
   PASS  clocks       27 of 27 items passed, 124 s
   PASS  bench        17 of 17 items passed, 545 s
   PASS  gatesim      24 of 24 items passed, 754 s
   PASS  power        5 of 5 items passed, 760 s
   PASS  ir           2 of 2 items passed, 825 s
   PASS  mutants      2 of 2 items passed, 927 s
   PASS  lvs          26 of 26 items passed, 986 s
   PASS  drc          3 of 3 items passed, 1734 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS ternion: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make signoff`` on a clean checkout of 518df7b (run so19) rebuilt the
final DEF 78a9a90cfcc5, gave ``SIGNOFF PASS ternion: 30 passed`` with the
lock and the record compared, and passed the project's own checks
(``scan shift PASS: 8 chains``, ``memory BIST PASS: 7 of 7 cases``,
``reset X PASS``, macro read slack 0.703 ns and more, latency 21 cycles,
TM2.bR 0 violations, every bad case). It exited with status 2 after 49
minutes, for the timing simulations alone (``timing simulation FAIL: 10
of 16 runs pass``, run tsim2), whose bad cases passed.

``signoff run signoff/ternion.toml --release`` in the home at a96fe06
(run rel7) gave ``SIGNOFF PASS ternion: 30 passed``, with ``PASS  lock``
and ``PASS  record  24 of 24 items passed``, in 19 minutes.
