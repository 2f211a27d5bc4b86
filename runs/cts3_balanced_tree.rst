.. ============================================================================
.. cts3_balanced_tree.rst : the clk tree built against its skew bound
.. ============================================================================

============================================
cts3: a balanced clk tree at the clock stage
============================================

Release 1.7's clk tree spread its plain registers over 0.304 ns at the
slow corner (run grade3), twice the 0.15 ns given to the tree builder.
Run cts2 traced the spread to the builder's leaf sizing and to whole
gated branches that came out early or late, and showed that a repair of
the routed tree could not remove it. Run cts3 acts when the tree is built.
Each idea was first judged at the clock stage, from the arrival report
of the clock stage (clock_arrivals.rpt) on release 1.7's placement, and
then through routing to the ECO stage's extracted wires. The layout of
record is run lay18 (commit 82f3d5d, final DEF 850f0da867bd), with the
spare clusters of section 14.1 of the plan.

1. Ideas judged at the clock stage
==================================

The table below gives the plain clk spread at the slow corner on
placement estimates, from release 1.7's placement (commit c0e861d), four
threads a run. Each row is one run of flow/ternion/clock.tcl with the
change named.

+--------------------------------------------------+--------------+------------------------------------+
| Tree builder or clock stage                      | Spread (ns)  | Note                               |
+==================================================+==============+====================================+
| release 1.7's settings                           | 0.266        | body 2.19 to 2.29 ns               |
+--------------------------------------------------+--------------+------------------------------------+
| leaf clusters of at most 40, 60 or 100 um        | 0.208,       | no trend with the diameter         |
|                                                  | 0.223, 0.207 |                                    |
+--------------------------------------------------+--------------+------------------------------------+
| leaves aimed at 70 ps of slew                    | 0.198        | insertion 0.3 ns later             |
+--------------------------------------------------+--------------+------------------------------------+
| clock gates may be copied                        | 0.266        | the builder copied none            |
+--------------------------------------------------+--------------+------------------------------------+
| one leaf cell, sg13g2_buf_4, buf_8 or buf_16     | 0.285,       |                                    |
|                                                  | 0.178, 0.225 |                                    |
+--------------------------------------------------+--------------+------------------------------------+
| one leaf cell buf_8 with leaf clusters of 60 or  | 0.241, 0.290 |                                    |
| 100 um                                           |              |                                    |
+--------------------------------------------------+--------------+------------------------------------+
| gated branches built first, bottom up            | 0.266        | the top tree alone sets the spread |
+--------------------------------------------------+--------------+------------------------------------+
| branch balance, one pass, the builder's own      | 0.219        |                                    |
| leaves                                           |              |                                    |
+--------------------------------------------------+--------------+------------------------------------+
| branch balance, one pass, one leaf cell buf_8    | 0.121        |                                    |
+--------------------------------------------------+--------------+------------------------------------+
| branch balance, two passes, one leaf cell buf_8  | 0.148        | after the placer legalized         |
+--------------------------------------------------+--------------+------------------------------------+

The histogram of release 1.7's tree was narrow in its body, and the
spread came from whole branches. Its earliest registers were the weight
pair's capture registers and BIST collars, behind gates with shallow
branches, and its latest were the registers behind the crosstalk array's
nested gates. One leaf cell removed the spread of the leaf delays, and
the branch balance (plan section 9.5) moved the branches. The other
settings moved the spread by amounts within the noise of the builder.

2. Through routing
==================

Each run below went from the clock stage through routing to the ECO
stage, on the same placement, eight threads unless named.

+------------------------------------------------+-------------+-----------------+------------------+
| Run                                            | Clock stage | Global routes   | Extracted, slow  |
+================================================+=============+=================+==================+
| fl8: one leaf cell and two balance passes      | 0.181       |                 | 0.215            |
+------------------------------------------------+-------------+-----------------+------------------+
| fl8b: and sizing on the global routes, median  | 0.181       | 0.203 -> 0.171  | 0.220            |
+------------------------------------------------+-------------+-----------------+------------------+
| fl8g8: and sizing on the global routes, 80th   | 0.181       | 0.153 after     | 0.169            |
| percentile                                     |             |                 |                  |
+------------------------------------------------+-------------+-----------------+------------------+
| fl8ndr: non-default rule on every level,       | 0.181       | 0.158 after     | 0.182, one SRAM  |
| median                                         |             |                 | lead out         |
+------------------------------------------------+-------------+-----------------+------------------+
| fz2: fl8g8 with free registers merged and SRAM | 0.189       | 0.199 -> 0.151  | 0.189            |
| leaves sized                                   |             |                 |                  |
+------------------------------------------------+-------------+-----------------+------------------+
| sp2: fz2 on the placement with the new spares  | 0.198       | 0.195 -> 0.218  | 0.219            |
+------------------------------------------------+-------------+-----------------+------------------+
| g0: sp2 without the sizing on the global       | 0.198       |                 | 0.246            |
| routes                                         |             |                 |                  |
+------------------------------------------------+-------------+-----------------+------------------+
| sp5: sp2 with estimates from the extraction    | 0.252       |                 | not routed       |
| rules                                          |             |                 |                  |
+------------------------------------------------+-------------+-----------------+------------------+
| lay18: sp2 with the global sizing undone where | 0.198       | 0.195 -> 0.218, | 0.217            |
| it widens, hold repaired on the extracted      |             | undone          |                  |
| wires                                          |             |                 |                  |
+------------------------------------------------+-------------+-----------------+------------------+

The tree comes out of routing wider than the clock stage left it. Between
the clock stage and the extracted wires of run fl8, each gated branch
moved by up to 0.05 ns against the median, with a standard deviation of
0.026 ns, and in run sp2 the arrivals at the gates' CLK pins moved by
-0.035 ns on average with a deviation of 0.041 ns. The free registers,
which the builder reaches over long wires of their own, came out 0.11 to
0.13 ns early (run sp2). The balance works on the estimate and cannot see
these moves. The sizing on the global routes saw part of them and helped
on release 1.7's placement, but widened the spread on the new one, so it
is now undone where it widens it. Estimates from the extraction rules
(run sp5) showed a wider spread at the clock stage, 0.217 ns, and the
passes made it wider, 0.252 ns, so they were not taken. A run at three
threads of the same clock stage without the global sizing gave 0.201 ns,
against 0.246 ns at eight threads (run g0), so the routed spread varies by
about 0.04 ns with the router's draw alone.

3. Result
=========

The spread of every clock on the extracted wires of run lay18 is given
below against release 1.7 (its rebuild, run rb17), in ns, plain groups
first. The bist mode gives the func figures, since both run the
functional trees.

===============  ================  ================  ======================  =========================
Group            1.7 slow / fast   1.8 slow / fast   1.8 insertion, slow     Rule
===============  ================  ================  ======================  =========================
clk              0.304 / 0.110     0.217 / 0.102     2.030 to 2.246          bound 0.15 ns, missed
adc_clk          0.221 / 0.091     0.137 / 0.042     1.851 to 1.988          bound 0.15 ns
spi_sck          0.024 / 0.019     0.018 / 0.014     1.392 to 1.410          bound 0.15 ns
clk_half         0.031 / 0.009     0.010 / 0.006     3.444 to 3.454          bound 0.15 ns
clk in shift     0.760 / 0.257     0.610 / 0.221     2.030 to 2.640          every domain on clk
clk_sram         0.044 / 0.026     0.077 / 0.021     1.581 to 1.657          lead 0.4 to 0.7 ns
clk_ahead        0.002 / 0.003     0.104 / 0.038     0.887 to 0.991          1.1 ns ahead
adc_clk_fall     0.003 / 0.001     0.018 / 0.008     2.006 to 2.024          port skew
===============  ================  ================  ======================  =========================

Every SRAM leads its capture registers by 0.475 to 0.630 ns at the slow
corner (0.209 to 0.253 ns fast), inside the window of 0.4 to 0.7 ns, and
the sign-off's port skew check passes (run so23). out_clk lags the bytes
by -0.270 ns slow and +0.249 ns fast (-0.166 and +0.159 ns in release
1.7). The status registers spread over 0.104 ns among themselves and
lead the clk mean by 1.2 to 1.3 ns, against 0.002 ns and 1.197 ns in
release 1.7. Their sign-off offset passes, and irq's output setup is
+0.231 ns (run so23).

The tree costs more than release 1.7's, as given below.

+------------------------------------------+------------------------+------------------------+
| Figure                                   | Release 1.7 (rb17)     | Release 1.8 (lay18)    |
+==========================================+========================+========================+
| clock buffers of the tree (clkbuf, root, | 1,239                  | 1,391                  |
| trunk)                                   |                        |                        |
+------------------------------------------+------------------------+------------------------+
| leaves by cell (buf_2, 4, 8, 16)         | 110, 503, 315, 17      | 67, 86, 734, 176       |
+------------------------------------------+------------------------+------------------------+
| clock gates on clk                       | 149                    | 181 (32 of spares)     |
+------------------------------------------+------------------------+------------------------+
| clock power on the workload, typical     | 2.336 mW (so22)        | 3.294 mW (so23)        |
+------------------------------------------+------------------------+------------------------+
| core power on the workload               | 6.629 mW (so22)        | 7.642 mW (so23)        |
+------------------------------------------+------------------------+------------------------+

4. What limits the bound
========================

The plain clk spread of 0.217 ns still exceeds the 0.15 ns bound at the
slow corner, so the bound stays open with this figure. The balance at the
clock stage brings the branches within about 0.15 ns of each other on the
estimate, and routing then moves whole branches by up to 0.05 ns and the
free registers' long wires by up to 0.13 ns, in ways that the placement
estimate does not foresee. A balance on the extracted wires would be a
repair of the routed tree, which run cts2 ruled out. The layout of run
lay18 keeps every other target of the release (runs so23 and mission2),
so it is the release's layout.

The picture shows the clk tree over the floorplan, drawn by ``make
clock-picture`` (scripts/clock_picture.py) from the final DEF of run
lay18: the trunk white, the tree's own nets blue, leaf nets green,
buffers yellow and clock gates red.

.. image:: ../doc/figures/clock_tree.png
   :width: 420

Not checked: other thread counts of the layout of record, and the spread
in the timing simulations with delays, which read the SDF of run lay18
in the timing runs (run so24).
