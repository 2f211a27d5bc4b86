.. ============================================================================
.. signoff5_worst_paths.rst : worst setup and hold paths of the ECO layout
.. ============================================================================

=======================================
signoff5: worst paths of each mode
=======================================

Run signoff5 is ``make signoff`` in the project's home on commit 6efb056,
the first layout with the ECO stage (run eco1). It rebuilt the GDS and the
views and took 25 minutes. The sign-off command gave::

    PASS  slack        63 of 63 items passed, 98 s
    PASS  drc          3 of 3 items passed, 1330 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ternion: 30 passed; not applicable: frozen, rebuilt, levels, faults

and the project's own checks all passed, each bad case failing as it must.
Setup slack is +0.580 ns and hold slack +0.064 ns, against +0.579 and
+0.064 ns of signoff4, and power on the workload is 21.22 mW.

1. Worst paths
==============

The five worst setup and hold paths of each mode at the slow and the fast
corner are listed below, from the sign-off command's path reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), by
``scripts/path_summary.py 5 REPORT...``. The skew is the capture clock's
arrival at the endpoint's register or macro less the launch clock's at the
startpoint's, each from its own edge, and is blank at a port. The prefix
``u_core.`` and the flop suffixes are left out, and an endpoint at a macro
is named by its instance. Mode bist shares the functional constraints, so
its lists equal those of func.

::

    func/slow/setup.rpt
         slack    skew  startpoint -> endpoint
         0.580       -  u_bist_ctrl.fail -> bist_fail
         0.638       -  u_reg_file.irq -> irq
         0.653       -  u_bist_ctrl.done -> bist_done
         0.718  -0.183  u_weighting.weight[11] -> u_weighting.product_high[24]
         0.762  -0.325  u_weighting.weight[0] -> u_weighting.product_low[25]
    func/fast/setup.rpt
         slack    skew  startpoint -> endpoint
         2.821  -0.498  u_clock_reset.out_clk_q -> u_noise_monitor.g_sum[9].value[43]
         3.160       -  adc_data[7] -> u_clock_reset.out_clk_q
         3.284  +0.301  u_clock_reset.dp_q -> u_clock_reset.out_clk_q
         3.824       -  adc_data[1] -> u_adc_rx.sample_data[1]
         3.838       -  adc_data[0] -> u_adc_rx.sample_data[0]
    func/slow/hold.rpt
         slack    skew  startpoint -> endpoint
         0.274  -0.005  u_weighting.template_write_data[7] -> u_tmpl_b.u_macro
         0.275  -0.005  u_weighting.template_write_data[6] -> u_tmpl_b.u_macro
         0.276  +0.030  u_bist_ctrl.u_collar_coef_b.data_bit -> u_coef_b.u_macro
         0.276  +0.030  u_bist_ctrl.u_collar_coef_b.data_bit -> u_coef_b.u_macro
         0.276  +0.030  u_bist_ctrl.u_collar_coef_b.data_bit -> u_coef_b.u_macro
    func/fast/hold.rpt
         slack    skew  startpoint -> endpoint
         0.064  +0.042  u_weighting.template_addr[7] -> u_tmpl_a.u_macro
         0.070  +0.042  u_weighting.template_addr[0] -> u_tmpl_a.u_macro
         0.078  -0.004  u_weighting.template_write_data[6] -> u_tmpl_a.u_macro
         0.078  -0.001  u_weighting.template_write_data[6] -> u_tmpl_b.u_macro
         0.080  -0.002  u_weighting.template_write_data[7] -> u_tmpl_b.u_macro
    shift/slow/setup.rpt
         slack    skew  startpoint -> endpoint
         2.453       -  u_clock_reset.out_clk_q -> out_clk
         4.421       -  scan_en -> u_clock_reset.out_clk_q
         5.032       -  rst_n -> u_weighting.result_frame_start
         5.033       -  rst_n -> u_weighting.stage_channel[6][2]
         5.033       -  rst_n -> u_weighting.stage_channel[7][3]
    shift/fast/setup.rpt
         slack    skew  startpoint -> endpoint
         6.255       -  u_clock_reset.out_clk_q -> out_clk
         7.156       -  rst_n -> u_weighting.stage_channel[6][2]
         7.156       -  rst_n -> u_weighting.stage_channel[7][3]
         7.157       -  rst_n -> u_weighting.stage_channel[6][3]
         7.157       -  rst_n -> u_weighting.result_frame_start
    shift/slow/hold.rpt
         slack    skew  startpoint -> endpoint
         0.274  -0.005  u_weighting.template_write_data[7] -> u_tmpl_b.u_macro
         0.275  -0.005  u_weighting.template_write_data[6] -> u_tmpl_b.u_macro
         0.276  +0.030  u_bist_ctrl.u_collar_coef_b.data_bit -> u_coef_b.u_macro
         0.276  +0.030  u_bist_ctrl.u_collar_coef_b.data_bit -> u_coef_b.u_macro
         0.276  +0.030  u_bist_ctrl.u_collar_coef_b.data_bit -> u_coef_b.u_macro
    shift/fast/hold.rpt
         slack    skew  startpoint -> endpoint
         0.064  +0.042  u_weighting.template_addr[7] -> u_tmpl_a.u_macro
         0.070  +0.042  u_weighting.template_addr[0] -> u_tmpl_a.u_macro
         0.078  -0.004  u_weighting.template_write_data[6] -> u_tmpl_a.u_macro
         0.078  -0.001  u_weighting.template_write_data[6] -> u_tmpl_b.u_macro
         0.080  -0.002  u_weighting.template_write_data[7] -> u_tmpl_b.u_macro
    bist/slow/setup.rpt
         slack    skew  startpoint -> endpoint
         0.580       -  u_bist_ctrl.fail -> bist_fail
         0.638       -  u_reg_file.irq -> irq
         0.653       -  u_bist_ctrl.done -> bist_done
         0.718  -0.183  u_weighting.weight[11] -> u_weighting.product_high[24]
         0.762  -0.325  u_weighting.weight[0] -> u_weighting.product_low[25]
    bist/fast/setup.rpt
         slack    skew  startpoint -> endpoint
         2.821  -0.498  u_clock_reset.out_clk_q -> u_noise_monitor.g_sum[9].value[43]
         3.160       -  adc_data[7] -> u_clock_reset.out_clk_q
         3.284  +0.301  u_clock_reset.dp_q -> u_clock_reset.out_clk_q
         3.824       -  adc_data[1] -> u_adc_rx.sample_data[1]
         3.838       -  adc_data[0] -> u_adc_rx.sample_data[0]
    bist/slow/hold.rpt
         slack    skew  startpoint -> endpoint
         0.274  -0.005  u_weighting.template_write_data[7] -> u_tmpl_b.u_macro
         0.275  -0.005  u_weighting.template_write_data[6] -> u_tmpl_b.u_macro
         0.276  +0.030  u_bist_ctrl.u_collar_coef_b.data_bit -> u_coef_b.u_macro
         0.276  +0.030  u_bist_ctrl.u_collar_coef_b.data_bit -> u_coef_b.u_macro
         0.276  +0.030  u_bist_ctrl.u_collar_coef_b.data_bit -> u_coef_b.u_macro
    bist/fast/hold.rpt
         slack    skew  startpoint -> endpoint
         0.064  +0.042  u_weighting.template_addr[7] -> u_tmpl_a.u_macro
         0.070  +0.042  u_weighting.template_addr[0] -> u_tmpl_a.u_macro
         0.078  -0.004  u_weighting.template_write_data[6] -> u_tmpl_a.u_macro
         0.078  -0.001  u_weighting.template_write_data[6] -> u_tmpl_b.u_macro
         0.080  -0.002  u_weighting.template_write_data[7] -> u_tmpl_b.u_macro

2. Worst setup path
===================

The worst setup path is the status output ``bist_fail`` in func and bist at
the slow corner, +0.580 ns. The project gives the status outputs an output
delay of 1.0 ns against clk at the pad and a board load of 10 pF
(``signoff/ternion.toml``), so the output pad's own delay into that load,
4.489 ns of the path's 6.681 ns, dominates::

     1.4617 ^ u_core.u_bist_ctrl.fail$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
     1.8841 ^ u_core.u_bist_ctrl.fail$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     2.1919 ^ rebuffer5745/Y (sg13g2_inv_8)
     6.6806 ^ u_pads.u_pad_bist_fail.u_cell/pad (sg13g2_IOPadOut16mA)
     7.2606   data required time

The register already hangs 0.475 ns ahead of the mean of the plain clk
registers (group clk_ahead of ``runs/cts2_clock_skew.rst``), on the net of
a level-4 buffer at 1.46 ns. The next step to gain margin would be to raise
``status_clock_lead`` so that the three status registers hang on the trunk
net (about 0.59 ns), which gains about 0.8 ns on these paths. The cost is
hold on the registers' inputs, whose worst slack would fall by the same
amount and need delay cells. The pad is already the kit's strongest output
cell. The first path inside the core, ``weight[11]`` to
``product_high[24]`` at +0.718 ns, loses 0.183 ns to skew, and a later leaf
for the product registers would give that back.

3. Worst hold path
==================

The worst hold path is ``u_weighting.template_addr[7]`` to pin
``A_ADDR[7]`` of the template macro u_tmpl_a, +0.064 ns at the fast corner,
the same in func, shift and bist, since the SRAM's address pins are timed
alike in every mode. The macro's library hold time at the fast corner is
0.338 ns, the largest of any endpoint, and its clock pin arrives 0.042 ns
after the launching register's::

     0.7023 ^ u_core.u_weighting.template_addr[7]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     1.1120 ^ hold6585/X (sg13g2_dlygate4sd2_1)
     1.1663 ^ u_core.u_tmpl_a.u_macro/A_ADDR[7] (RM_IHPSG13_1P_512x16_c2_bm_bist)
     0.7448 ^ u_core.u_tmpl_a.u_macro/A_CLK (RM_IHPSG13_1P_512x16_c2_bm_bist)
     0.3382    1.1022   library hold time
     0.0641   slack (MET)

Hold is repaired at the clock and route stages on estimated wires with a
margin of 0.1 ns (``hold_margin``). The detailed routes and their
extraction take about 0.04 ns of that margin on the delay cells in front of
the macro pins, which leaves the 0.061 ns that the flow reports and the
0.064 ns of sign-off. The margin was not raised, because the path meets
hold at every corner on extracted wires. A larger margin would cost little
timing, since the address paths have several nanoseconds of setup to
spare, but it would add delay cells on every address and data pin of the
six macros and route them again.

Not checked here: the typical corner's paths, which lie between the two
(the sign-off command judged them and passed).
