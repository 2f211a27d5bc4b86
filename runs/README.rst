.. ============================================================================
.. README.rst : table of the layout and synthesis runs
.. ============================================================================

====
Runs
====

1. Layout runs
==============

Every run that reached a stage and decided something is listed below, with
its record. Timing is at the slow corner (1.08 V, 125 C) with 5% derates and
0.25 ns setup uncertainty, in mode func. Before the clock tree the core
clocks are ideal. Hold, overflow and DRC count are blank until a stage
measures them.

========  ===========  =================  =========  ========  =======  ========  =====  =============  =====================================
Run       Commit       Stage reached      WNS (ns)   TNS (ns)  Hold     Overflow  DRC    Area (um2)     Record
========  ===========  =================  =========  ========  =======  ========  =====  =============  =====================================
synth1    fa2d3b6      synthesis          -0.09 est  n/a       n/a      n/a       n/a    1,321,970      `synth1_trial.rst`_
place1    e7d6d13      detailed place     -0.954     -2.181    n/a      n/a       n/a    621,563 cells  `place1_forwarded_clock.rst`_
place2    e7d6d13      detailed place     +0.879     0.000     n/a      n/a       n/a    621,563 cells  `place1_forwarded_clock.rst`_
early1    e7d6d13      early sign-off     n/a        n/a       n/a      n/a       n/a    n/a            `early1_spi_cs_n.rst`_
place3    f385c3f      detailed place     +0.787     0.000     n/a      n/a       n/a    621,563 cells  `early1_spi_cs_n.rst`_
cts1      748debc      clock tree         -0.51      n/a       -1.32    n/a       n/a    n/a            `cts1_clock_column.rst`_
route1    748debc      global route       n/a        n/a       n/a      314       n/a    n/a            `route1_layer_adjustment.rst`_
route2    8e91f99      detailed route     +0.296     0.000     +0.049   0         0      647,543 cells  `route1_layer_adjustment.rst`_
so1       8e91f99      sign-off           +0.620     0.000     +0.045   0         n/a    643,180 cells  `signoff1_routed.rst`_
decks1    f52be47      sign-off drc, lvs  n/a        n/a       n/a      n/a       12     n/a            `decks1_macro_gap.rst`_
place4    a898d60      detailed place     +1.185     0.000     n/a      n/a       n/a    619,627 cells  `decks1_macro_gap.rst`_
route3    a898d60      detailed route     +0.250     0.000     +0.061   0         0      646,583 cells  `decks1_macro_gap.rst`_
so2       a898d60      sign-off, whole    +0.579     0.000     +0.064   0         4      646,580 cells  `signoff2_whole.rst`_
route4    8303343      detailed route     +0.251     0.000     +0.061   0         0      646,727 cells  `signoff2_whole.rst`_
so3       443d15a      sign-off, whole    +0.579     0.000     +0.064   0         0      646,727 cells  `signoff2_whole.rst`_
so4       b49a575      make signoff       +0.579     0.000     +0.064   0         0      646,727 cells  `signoff2_whole.rst`_
eco1      3cbd4f1      ECO stage          +0.252     0.000     +0.061   0         0      646,727 cells  `eco1_stage.rst`_
cts2      6efb056      clock trials       +0.160     0.000     +0.037   n/a       0      n/a            `cts2_clock_skew.rst`_
so5       6efb056      make signoff       +0.580     0.000     +0.064   0         0      646,727 cells  `signoff5_worst_paths.rst`_
rel1      5c3d4bb      sign-off, release  +0.580     0.000     +0.064   0         0      646,727 cells  `release1.rst`_
so6       5c3d4bb      make signoff,      +0.580     0.000     +0.064   0         0      646,727 cells  `release1.rst`_
                       clean checkout
pad1      663de0b      pad net timing     n/a        n/a       n/a      n/a       n/a    n/a            `pad1_net_capacitance.rst`_
lib1      45edc04      Liberty 0.1.4      +0.219     0.000     +0.044   n/a       n/a    n/a            `lib1_revisions.rst`_
eco2      d9a42a5      functional ECO     +0.251     0.000     +0.060   0         0      651,139 cells  `eco2_functional.rst`_
so7       7305948      make signoff,      +0.579     0.000     +0.063   0         0      651,139 cells  `release2.rst`_
                       clean checkout
rel2      98d09a1      sign-off, release  +0.579     0.000     +0.063   0         0      651,139 cells  `release2.rst`_
so8       e98952e      make signoff,      +0.579     0.000     +0.063   0         0      651,139 cells  `release2.rst`_
                       clean checkout
power1    a8db2f9      power breakdown    n/a        n/a       n/a      n/a       n/a    n/a            `power1_baseline.rst`_
gate1     (tree)       ECO stage, lead    +0.051     0.000     +0.038   0         0      653,741 cells  `power2_gated.rst`_
gate2     (tree)       clock tree, lead   +0.190     n/a       +0.100   n/a       n/a    n/a            `power2_gated.rst`_
gate3     (tree)       ECO stage          -0.182     n/a       +0.073   0         0      n/a            `power2_gated.rst`_
gate4     3e396c5      ECO stage          +0.122     0.000     +0.061   0         0      657,021 cells  `power2_gated.rst`_
so9       3e396c5      make signoff,      +0.461     0.000     +0.047   0         0      657,021 cells  `power2_gated.rst`_
                       clocks failed
skew1     (tree)       ECO stage          -0.253     n/a       +0.078   0         0      n/a            `power2_gated.rst`_
skew2     (tree)       global route       n/a        n/a       n/a      4         n/a    n/a            `power2_gated.rst`_
so10      553bd94      make signoff,      +0.399     0.000     +0.046   0         0      662,309 cells  `power2_gated.rst`_
                       home, --record
so11      a73f9b1      make signoff,      +0.399     0.000     +0.046   0         0      662,309 cells  `power2_gated.rst`_
                       clean checkout
rel3      a73f9b1      sign-off, release  +0.399     0.000     +0.046   0         0      662,309 cells  `power2_gated.rst`_
base0     2488c8e      global route       n/a        n/a       n/a      2         n/a    n/a            `spare1_base.rst`_
base1     500d893      sign-off, whole    +0.391     0.000     +0.017   0         0      663,810 cells  `spare1_base.rst`_
base2     (tree)       ECO stage, lead    +0.196     0.000     +0.059   0         0      n/a            `spare1_base.rst`_
base3     b7c4a29      sign-off, base,    +0.350     0.000     +0.036   0         0      663,668 cells  `spare1_base.rst`_
                       --record
spare2    0debcf8      metal-only ECO,    +0.197     0.000     +0.057   0         0      663,668 cells  `spare2_metal_only.rst`_
                       stand-in patch
spare3    0debcf8      metal-only ECO,    -0.544     n/a       +0.060   0         0      663,668 cells  `spare2_metal_only.rst`_
                       M1 at 350 um
spare4    d94b811      metal-only ECO,    -0.680     n/a       +0.057   0         0      663,668 cells  `spare2_metal_only.rst`_
                       M1 at 320 um
so12      d94b811      make signoff,      +0.350     0.000     +0.036   0         0      663,668 cells  `spare1_base.rst`_
                       clean checkout;
                       change not mapped
rel4      351d22f      sign-off, base,    +0.350     0.000     +0.036   0         0      663,668 cells  `spare1_base.rst`_
                       --release
spare5    f152f7b      metal-only ECO,    +0.192     0.000     -0.068   0         0      663,668 cells  `spare5_registered.rst`_
                       registered M1
so13      f152f7b      sign-off equiv,    +0.350     0.000     -0.133   n/a       n/a    663,668 cells  `spare5_registered.rst`_
                       frozen, slack,
                       electrical on
                       spare5
tag1      3e9ad28      detailed route     +0.173     0.000     +0.079   0         0      664,085 cells  `tag1_layout.rst`_
tag1s     a4827db      sign-off, whole    +0.485     0.000     +0.082   0         0      664,080 cells  `tag1_layout.rst`_
tag2s     a4827db      sign-off, whole,   +0.485     0.000     +0.082   0         0      664,080 cells  `tag1_layout.rst`_
                       --record
spare6    a4827db      metal-only ECO,    +0.173     0.000     +0.079   0         0      664,085 cells  `tag1_layout.rst`_
                       stand-in on tag1
spare7    5285048      sign-off frozen,   n/a        n/a       n/a      n/a       n/a    664,085 cells  `tag1_layout.rst`_
                       equiv on spare6
redo14    5692919 and  final of 1.3       n/a        n/a       n/a      n/a       n/a    DEF checksums  `redo14_releases.rst`_
          earlier      base, 1.2, 1.1
                       and 1.0
so15      5ccf375      make signoff,      +0.485     0.000     +0.082   0         0      664,080 cells  `tag1_layout.rst`_
                       working copy
so16      5ccf375      make signoff,      +0.485     0.000     +0.082   0         0      664,080 cells  `tag1_layout.rst`_
                       clean clone
rel5      e65ac99      sign-off, release  +0.485     0.000     +0.082   0         0      664,080 cells  `tag1_layout.rst`_
so17      a2c2639      make signoff,      +0.485     0.000     +0.082   0         0      664,080 cells  `tag1_layout.rst`_
                       clean clone
rel6      9500561      sign-off, release  +0.485     0.000     +0.082   0         0      664,080 cells  `tag1_layout.rst`_
                       in the home
redo15    a2c2639      final of 1.4       n/a        n/a       n/a      n/a       n/a    DEF checksum   `redo15_release14.rst`_
grade1    78e82f0      sign-off slack,    +0.223     0.000     +0.054   0         n/a    n/a            `grade1_130mhz.rst`_
                       clocks at 130 MHz
grade2    95be46c      sign-off, whole    +0.213     0.000     +0.078   0         0      676,047 cells  `grade1_130mhz.rst`_
                       but the record
grade3    b648d09      final at 130 MHz   -0.171     0.000     +0.074   0         0      670,130 cells  `grade1_130mhz.rst`_
grade3s   1773e82      sign-off, whole,   +0.156     0.000     +0.081   0         0      670,130 cells  `grade1_130mhz.rst`_
                       --record
mission1  1773e82      sign-off slack at  +0.975     0.000     +0.081   n/a       n/a    n/a            `grade1_130mhz.rst`_
                       8.5106 ns
spare8    1773e82      metal-only ECO,    n/a        n/a       n/a      0         0      n/a            `grade1_130mhz.rst`_
                       stand-in, frozen
                       and equiv pass
so19      518df7b      make signoff,      +0.156     0.000     +0.081   0         0      670,130 cells  `grade1_130mhz.rst`_
                       clean clone;
                       timing runs fail
rel7      a96fe06      sign-off, release  +0.156     0.000     +0.081   0         0      670,130 cells  `grade1_130mhz.rst`_
                       in the home
rec16     9ea2afe      sign-off, whole,   +0.156     0.000     +0.081   0         0      670,130 cells  `tsim3_timing_simulation.rst`_
                       --record
so20      207333a      make signoff,      +0.156     0.000     +0.081   0         0      670,130 cells  `tsim3_timing_simulation.rst`_
                       clean clone;
                       3 timing fails
rel8      1df815f      sign-off, release  +0.156     0.000     +0.081   0         0      670,130 cells  `tsim3_timing_simulation.rst`_
                       in the home
make1     5bc91d4 and  make -n            n/a        n/a       n/a      n/a       n/a    n/a            `make1_split.rst`_
          the split
rel9      79d588c      sign-off, release  +0.156     0.000     +0.081   0         0      670,130 cells  `tsim5_rated_timing_runs.rst`_
                       in the home
so22      74aa8fe      make signoff,      +0.156     0.000     +0.081   0         0      670,130 cells  `tsim5_rated_timing_runs.rst`_
                       clean clone;
                       exit 0
cts3      c0e861d and  clock trials to    -0.093 to  n/a       +0.018   0         0      n/a            `cts3_balanced_tree.rst`_
          after        the ECO stage      -0.157               to
                                                               +0.051
lay18     82f3d5d      ECO stage          -0.112     -0.112    +0.116   0         0      684,109 cells  `cts3_balanced_tree.rst`_
so23      82f3d5d      sign-off, whole,   +0.231     0.000     +0.115   0         0      684,109 cells  `cts3_balanced_tree.rst`_
                       --record
mission2  82f3d5d      sign-off slack at  +1.050     0.000     +0.115   n/a       n/a    684,109 cells  `cts3_balanced_tree.rst`_
                       8.5106 ns
spare10   0c5109f      metal-only ECO,    +0.231     0.000     +0.115   0         0      684,109 cells  `spare10_registered.rst`_
                       whole sign-off
so24      767bad8      make signoff,      +0.231     0.000     +0.115   0         0      684,109 cells  `cts3_balanced_tree.rst`_
                       clean clone;
                       exit 2
rel10     767bad8      sign-off, release  +0.231     0.000     +0.115   0         0      684,109 cells  `cts3_balanced_tree.rst`_
                       in the home
lay19     1ec0a29      ECO stage, SRAM    +0.019     0.000     +0.121   0         0      689,494 cells  `lay19_tree_slew.rst`_
                       lead fault
lay19c    22718f8      ECO stage          +0.016     0.000     +0.120   0         0      687,480 cells  `lay19_tree_slew.rst`_
lay19d    b660120      ECO stage          +0.025     0.000     +0.117   0         0      687,636 cells  `lay19_tree_slew.rst`_
rec19d    b660120      sign-off, 9        +0.374     0.000     +0.095   0         n/a    687,636 cells  `lay19_tree_slew.rst`_
                       checks, --record
mission3  b660120      sign-off slack at  +1.192     0.000     +0.095   n/a       n/a    687,636 cells  `lay19_tree_slew.rst`_
                       8.5106 ns
so26      1c89686      make signoff,      +0.374     0.000     +0.095   0         0      687,636 cells  `lay19_tree_slew.rst`_
                       clean clone;
                       exit 0
========  ===========  =================  =========  ========  =======  ========  =====  =============  =====================================

The synthesis area includes the pad cells and the six macros. The placed
and routed areas are standard cells alone, after scan, the clock tree and
repair, without fill. Routed figures are the flow's, at its own slow and
fast corners; the sign-off rows give the sign-off command's figures, and
their DRC column counts the broken rules. Row lib1 is the layout of so5
timed on its DEF with the PDK's core-cell Liberty 0.1.4 in place of the
platform's 0.1.3, which gives +0.253 and +0.061 ns. Rows marked (tree)
were built from a working tree of the gated RTL ahead of the commit that
holds it, or with one flow setting changed and not kept; their record
gives the change. Rows spare2 to spare5 are the base of run base3 with
a metal-only change, so its cells and area are the base's. The hold
figures of spare5 and so13 are in the shift mode at the fast corner, where
that change misses. Row spare6 is the layout of run tag1 with the
stand-in change.

2. Verification runs
====================

Runs of the testbench and the mutants check that decided something are
listed below.

========  ===========  ===================================  ==========================
Run       Commit       Result                               Record
========  ===========  ===================================  ==========================
bench1    f385c3f      7 of 9 runs pass, then all 9         `bench1_first_pass.rst`_
mutants1  c21caa1      23, then 25 of 30 caught (bar 26)    `mutants1.rst`_
mutants2  c406b98      27 of 30 and 18 of 20 caught, pass   `mutants1.rst`_
goals1    f55f5f6      die area and March C- goals, pass    `goals1_outline_bist.rst`_
mutants4  cda07cd      29 of 30 and 19 of 20 caught, pass   `mutants4_survivors.rst`_
bench2    cda07cd      0 of 10 runs pass from ones, then    `bench2_ones_start.rst`_
                       11 of 11
bist2     267dedd      BIST pass and a fail on each of the  `bist2_every_macro.rst`_
                       six macros, at gate level
bench3    87c4bf7      11 of 15 runs pass, then 15 of 15    `bench3_saturation.rst`_
bench4    bb7c5de      folded into 12 runs, 12 of 12 pass,  `bench3_saturation.rst`_
                       monitor end bound at the pins
mutants5  7305948      30 of 30 and 20 of 20 caught, pass,  `release2.rst`_
                       mutant 106 caught
ones2     54e6fbc      12 of 12 runs pass from ones with    `power2_gated.rst`_
                       the gated RTL's assertions
mutants6  553bd94      29 of 30 and 19 of 20 caught, pass,  `power2_gated.rst`_
                       survivors 3 and 90 (lost resets)
mutants7  622eb34      30 of 30 and 19 of 20 caught, pass,  `bench5_resets_monitor_end.rst`_
                       survivor 90 unobservable
bench5    2328312      monitor end cases fail on release    `bench5_resets_monitor_end.rst`_
                       1.2, 12 of 12 with the RTL patch
bench6    8a729d3      held terms equal their sources at    `bench6_registered_monitor_end.rst`_
                       every read, both bad cases fail
mutants8  8a729d3      30 of 30 and 19 of 20 caught, pass,  `bench6_registered_monitor_end.rst`_
                       survivor 90 unobservable
bench7    3e9ad28      17 of 17 runs, 30 of 30 and 19 of    `tag1_layout.rst`_
                       20 caught, survivor 111
proof1    edf04d3      mutant 90 proved equivalent, the     `proof1_monitor_run_seen.rst`_
                       broken copy fails
bench8    f6ceef6      17 of 17 items, 30 of 30 and 20 of   `bench8_dropped_overscan.rst`_
                       20 caught, mutant 111 caught
tsim1     11e4d01      10 of 16 timing runs pass with SDF   `tsim1_timing_simulation.rst`_
                       at each period, out_clk check fails
tsim2     1773e82      10 of 16 timing runs pass at 130     `tsim2_timing_simulation.rst`_
                       MHz, the out_clk phase check alone
                       fails in the others
redo16    518df7b      release 1.5 rebuilt, final DEF       `redo16_release15.rst`_
                       78a9a90cfcc5 in 1 min 50 s
tsim3     94400de      39 of 42 timing runs pass with live  `tsim3_timing_simulation.rst`_
                       notifiers; test_mode at 7.6923 ns
                       and swaps fail on stimulus outside
                       the chip's timing
tsim4     6464941      40 of 40 timing runs pass within     `tsim5_rated_timing_runs.rst`_
                       the ratings, before the review
tsim5     79d588c      39 of 40 pass after the review;      `tsim5_rated_timing_runs.rst`_
                       slow_strobes fails on a clock
                       gate in the soft reset, and passes
                       with its row (c54fa3b)
ci17      74aa8fe      landing checks on a clean clone,     `tsim5_rated_timing_runs.rst`_
                       passed in 17 minutes
rb17      c0e861d      release 1.7 rebuilt in a clean       `cts3_balanced_tree.rst`_
                       clone, final DEF 78a9a90cfcc5 in 2
                       min 20 s
ci19      2ac516c      landing checks on a clean clone,     `spare10_registered.rst`_
                       passed in 17 minutes
ci20      b09d5ac      landing checks on a clean clone,     `spare10_registered.rst`_
                       passed in 16 minutes
bench9    04eb3d0 on   the new cases fail on the release    `bench9_completing_edge.rst`_
          1e4ca8e RTL  1.8 RTL: strobes 10 checks, monitor
                       3, saturation 3
bench10   1ec0a29      12 of 12 runs pass, latency 18       `bench9_completing_edge.rst`_
                       cycles
tsim6     22718f8      38 of 40 timing runs pass on         `lay19_tree_slew.rst`_
                       lay19c; row D in a soft reset and a
                       time-out, mended in bbfb7b1
rb18      82f3d5d      release 1.8 rebuilt in a clean       `lay19_tree_slew.rst`_
                       clone, final DEF 850f0da867bd in 11
                       min 34 s
ci21      1c89686      landing checks on a clean clone,     `lay19_tree_slew.rst`_
                       passed in 18 minutes
ci22      1da8181      landing checks on a clean clone,     `lay19_tree_slew.rst`_
                       passed in 21 minutes
========  ===========  ===================================  ==========================

.. _synth1_trial.rst: synth1_trial.rst
.. _place1_forwarded_clock.rst: place1_forwarded_clock.rst
.. _early1_spi_cs_n.rst: early1_spi_cs_n.rst
.. _bench1_first_pass.rst: bench1_first_pass.rst
.. _bench9_completing_edge.rst: bench9_completing_edge.rst
.. _lay19_tree_slew.rst: lay19_tree_slew.rst
.. _mutants1.rst: mutants1.rst
.. _cts1_clock_column.rst: cts1_clock_column.rst
.. _route1_layer_adjustment.rst: route1_layer_adjustment.rst
.. _signoff1_routed.rst: signoff1_routed.rst
.. _decks1_macro_gap.rst: decks1_macro_gap.rst
.. _signoff2_whole.rst: signoff2_whole.rst
.. _eco1_stage.rst: eco1_stage.rst
.. _cts2_clock_skew.rst: cts2_clock_skew.rst
.. _cts3_balanced_tree.rst: cts3_balanced_tree.rst
.. _spare10_registered.rst: spare10_registered.rst
.. _signoff5_worst_paths.rst: signoff5_worst_paths.rst
.. _spare5_registered.rst: spare5_registered.rst
.. _goals1_outline_bist.rst: goals1_outline_bist.rst
.. _mutants4_survivors.rst: mutants4_survivors.rst
.. _bench2_ones_start.rst: bench2_ones_start.rst
.. _bist2_every_macro.rst: bist2_every_macro.rst
.. _release1.rst: release1.rst
.. _eco2_functional.rst: eco2_functional.rst
.. _release2.rst: release2.rst
.. _bench3_saturation.rst: bench3_saturation.rst
.. _pad1_net_capacitance.rst: pad1_net_capacitance.rst
.. _lib1_revisions.rst: lib1_revisions.rst
.. _power1_baseline.rst: power1_baseline.rst
.. _power2_gated.rst: power2_gated.rst
.. _spare1_base.rst: spare1_base.rst
.. _bench5_resets_monitor_end.rst: bench5_resets_monitor_end.rst
.. _bench6_registered_monitor_end.rst: bench6_registered_monitor_end.rst
.. _spare2_metal_only.rst: spare2_metal_only.rst
.. _tag1_layout.rst: tag1_layout.rst
.. _redo14_releases.rst: redo14_releases.rst
.. _proof1_monitor_run_seen.rst: proof1_monitor_run_seen.rst
.. _bench8_dropped_overscan.rst: bench8_dropped_overscan.rst
.. _tsim1_timing_simulation.rst: tsim1_timing_simulation.rst
.. _tsim2_timing_simulation.rst: tsim2_timing_simulation.rst
.. _redo16_release15.rst: redo16_release15.rst
.. _tsim3_timing_simulation.rst: tsim3_timing_simulation.rst
.. _grade1_130mhz.rst: grade1_130mhz.rst
.. _redo15_release14.rst: redo15_release14.rst
.. _make1_split.rst: make1_split.rst
.. _tsim5_rated_timing_runs.rst: tsim5_rated_timing_runs.rst
