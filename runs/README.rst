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

======  ===========  =================  =========  ========  =======  ========  =====  =============  =====================================
Run     Commit       Stage reached      WNS (ns)   TNS (ns)  Hold     Overflow  DRC    Area (um2)     Record
======  ===========  =================  =========  ========  =======  ========  =====  =============  =====================================
synth1  fa2d3b6      synthesis          -0.09 est  n/a       n/a      n/a       n/a    1,321,970      `synth1_trial.rst`_
place1  e7d6d13      detailed place     -0.954     -2.181    n/a      n/a       n/a    621,563 cells  `place1_forwarded_clock.rst`_
place2  e7d6d13      detailed place     +0.879     0.000     n/a      n/a       n/a    621,563 cells  `place1_forwarded_clock.rst`_
early1  e7d6d13      early sign-off     n/a        n/a       n/a      n/a       n/a    n/a            `early1_spi_cs_n.rst`_
place3  f385c3f      detailed place     +0.787     0.000     n/a      n/a       n/a    621,563 cells  `early1_spi_cs_n.rst`_
======  ===========  =================  =========  ========  =======  ========  =====  =============  =====================================

The synthesis area includes the pad cells and the six macros. The placed
area is standard cells alone after scan and repair.

2. Verification runs
====================

Runs of the testbench and the mutants check that decided something are
listed below.

========  ===========  ===================================  ==========================
Run       Commit       Result                               Record
========  ===========  ===================================  ==========================
bench1    f385c3f      7 of 9 runs pass, then all 9         `bench1_first_pass.rst`_
mutants1  c21caa1      23, then 25 of 30 caught (bar 26)    `mutants1.rst`_
========  ===========  ===================================  ==========================

.. _synth1_trial.rst: synth1_trial.rst
.. _place1_forwarded_clock.rst: place1_forwarded_clock.rst
.. _early1_spi_cs_n.rst: early1_spi_cs_n.rst
.. _bench1_first_pass.rst: bench1_first_pass.rst
.. _mutants1.rst: mutants1.rst
