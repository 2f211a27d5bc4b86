.. ============================================================================
.. cts2_clock_skew.rst : skew of the clk tree against its bound
.. ============================================================================

=======================================
cts2: skew of the clk tree
=======================================

The tree builder is given a skew bound of 0.15 ns (``clock_max_skew`` in
``flow/ternion/setup.tcl``), and the routed clk tree spreads its plain
registers over 0.255 ns at the slow corner. The clock reports
(``build/ternion/eco/clock_arrivals*.rpt``, run eco1) now keep the tree's
own skew apart from the offsets that the design asks for, and follow the
paths to the earliest and the latest plain register through the tree.

1. Designed offsets and the tree's own skew
===========================================

A plain group holds the registers of a clock that take its rising edge
and have no designed offset. Its skew is the tree's own. The other groups
are offset on purpose: the SRAM clock pins lead their capture registers,
the status registers (irq, bist_done, bist_fail) are hung higher for their
output budget, and the falling-edge registers of the ADC bus are lifted
against the slow falling edge of their input pad. The func report gives::

    group          registers late_first  late_last     skew early_first early_last     skew
    clk_sram               6      1.727      1.907    0.180      0.621      0.696    0.075
    adc_clk_fall          11      2.002      2.008    0.006      1.149      1.152    0.003
    adc_clk              330      1.396      1.541    0.145      0.531      0.589    0.058
    clk_ahead              3      1.440      1.449    0.008      0.524      0.530    0.006
    clk                 5228      1.761      2.016    0.255      0.637      0.743    0.106
    clk_half              16      2.840      2.875    0.035      1.027      1.040    0.013
    spi_sck               86      1.425      1.534    0.109      0.535      0.582    0.048

    group          clock       late_mean late_offset early_mean early_offset
    clk_sram       clk             1.774     -0.146      0.647     -0.059
    adc_clk_fall   adc_clk         2.004      0.516      1.150      0.580
    clk_ahead      clk             1.445     -0.475      0.527     -0.179

The late columns are at the slow corner and the early ones at the fast
corner. The shift and bist reports give the same clk figures (0.255 ns
and 0.107 ns), since both modes run on the functional clk tree; in shift
mode every falling-edge register hangs on clk, and that group spreads over
0.471 ns by the lift of the ADC bus registers. Only clk is over the bound.

2. What limits the clk tree
===========================

The earliest and the latest plain registers are reached as follows::

    earliest clk register at the slow corner: 1.761 ns at u_core.u_weighting.product[0]$_DFF_P_/CLK
         1.420      7    1467.1    1098.1  sg13g2_buf_16      clkbuf_4_0_0__00230_
         1.629      1    1573.9    1139.7  sg13g2_buf_4       clkbuf_5_14__f__00230_
         1.760      8    1521.8    1139.7  sg13g2_buf_16      clkbuf_leaf_107__00230_

    latest clk register at the slow corner: 2.016 ns at u_core.u_weighting.g_accumulator[6].value[36]$_DFF_P_/CLK
         1.403      6    1431.1     860.0  sg13g2_buf_8       clkbuf_leaf_20__00230_
         1.646      1    1503.6     924.2  sg13g2_slgcp_1     u_core.u_weighting.g_accumulator\[6\].u_gate.u_cell
         1.827      6    1497.4     935.5  sg13g2_buf_16      clkbuf_0__00238_
         2.015      7    1628.6     977.1  sg13g2_buf_4       clkbuf_leaf_5__00238_

Both ends share the tree down to level 2 and then differ in two ways.
The builder sizes its leaves by load, so a leaf of sixteen drives its
eight registers in 0.13 ns where a leaf of four takes 0.25 ns. And a clock
gate hangs on a leaf of the main tree at about 1.40 ns, adds 0.24 ns of its
own and two more levels below it, so registers behind some of the chip's
141 clock gates arrive last. The histogram of the
plain registers is narrow in its body: 4,968 of 5,228 lie between 1.850
and 2.000 ns, and the 0.255 ns comes from 56 registers below 1.800 ns,
under leaves of sixteen, and 15 above 2.000 ns, behind gates.

Two repairs were tried on the routed database of eco1 and not kept:

* Each plain leaf was given the buffer size that brings the mean arrival
  of its registers closest to the median of its clock (421 of 879 leaves
  changed, wires kept). The body narrowed (4,333 registers between 1.850
  and 1.950 ns), but the ends stayed at 1.775 and 2.014 ns, a skew of
  0.239 ns, because the late registers sit behind gates whose leaves are
  already large and the early ones under leaves whose parent drives them
  alone.
* The layout tool's own tree repair on the routed tree, bounded at
  0.15 ns, changed 648 and then 336 clock cells and connections in two
  rounds. The plain skew rose to 0.288 ns, setup WNS fell from +0.252 to
  +0.160 ns and hold from +0.061 to +0.037 ns.

The tree therefore stays as built. Its 0.255 ns is the builder's leaf
sizing and the depth of the gated branches, not a fault of one branch.
Sign-off holds the registers at the ports within their bound, and every
setup and hold check passes in every mode and corner (``runs/README.rst``).

3. Worst hold path
==================

The worst hold path of the sign-off run on this layout is given in
``signoff5_worst_paths.rst`` with its mode and corner, and why its margin
is what it is.
