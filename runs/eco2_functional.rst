.. ============================================================================
.. eco2_functional.rst : the SAT flag patched into the release 1.0 layout
.. ============================================================================

=====================================================
eco2: functional ECO of the result saturation flag
=====================================================

Release 1.1 adds the SAT flag (interface sections 3.1 and 6.3) to the
routed and filled layout of release 1.0. The RTL change stands as
eco/sat_flag.patch and the testbench change as eco/sat_bench.patch, and
``make eco-source`` applies both to a copy in build/eco/src. The copy is
synthesized with the script of release 1.0, scripts/functional_patch.py
finds the registers that differ, and the patch stage
(``flow/ternion/patch.tcl``, ``make patch``) puts them into the release 1.0
final database. The ECO stage and the final stage of release 1.0 then run
unchanged on the patched database in build/ternion_eco (plan section 13).
Run eco2 is that flow on commit d9a42a5.

1. Start layout
===============

The start is build/ternion/final/final.odb, which ``make final`` builds from
the frozen RTL and scripts. A clean clone of commit 751078f, built with
``make final`` in 1 min 40 s, gave the final DEF with MD5 checksum
db8427727e91c32d23351823a1cd3fe7, the DEF of runs signoff6 and release1
(runs/release1.rst). The project's home rebuilt the same DEF after the
repair stage learned to start from another stage (``REPAIR_START``), which
leaves release 1.0 unchanged.

2. Netlist patch
================

The two synthesized netlists have 5,675 and 5,729 registers. Both are
simulated bit-parallel on 8,192 random words, drawn from the names of the
registers, clock gates, pads, macros and ports that bound every cone. A
structural comparison alone had marked 3,965 registers as changed, because
synthesis maps the unchanged logic differently. The patch report
(build/ternion_eco/netlist_patch.rpt) reads::

    new registers        54
    changed registers    1
    changed pins         163
    gates copied         52
    old nets reused      59

The changed register is ``u_core.u_out_tx.out_data[6]``, whose next state
now takes the SAT bit of the queue's head. The 59 reused nets include the
range checks of the lanes' rounding and of the subtractor, so the flag adds
no second adder. The random comparison only decides what is patched. The
sign-off equiv check proves the patched netlist equal to the new
synthesized netlist, and the rtl check proves it equal to the new RTL.

3. Patch stage
==============

The stage's change report (build/ternion_eco/patch/changes.rpt) is given
below. No start cell was moved or resized.

==========================  =====  =========================================
Change                      Count  Cells
==========================  =====  =========================================
Registers added             54     sg13g2_sdfrbpq_1, scan twin of the new
                                   netlist's sg13g2_dfrbpq_1
Gates copied                52     a22oi, inv, a21oi, o21ai, nand and others
Tie cells                   23     reset pins of the new flops, after the
                                   repair merged ties that sat side by side
Fanout buffers              35     32 nets of more than eight loads
Hold cells                  5      new paths, at the 0.1 ns hold margin
Clock leaf buffers          2      gates whose leaves held eight sinks
Cells added in all          171
Cells removed               3      _42749_, _42750_ and rebuffer4983, dead
                                   after out_data[6] took its new cone
Nets rerouted               439
==========================  =====  =========================================

The first full runs of the stage failed the sign-off checks as follows,
and each fix went into the stage.

* New instances were named with plain brackets, while the database escapes
  them, so the extracted SPEF did not annotate their pins: 224 nets
  without parasitics. New names now take the escaped form.
* Synthesis leaves wide nets to the layout, and the taps of the new cells
  added loads to start nets: 22 pins over the fanout limit of 8. The
  touched nets are now repaired for fanout, slew and load with every start
  cell, every other net and every clock net held.
* New flops taken to the nearest leaf with room pushed two leaves to nine
  sinks, and one flop landed on a leaf that clocks clock gates, 0.4 ns
  before every plain register. A new flop now joins only a leaf that
  clocks flops alone, and where every leaf of its gate holds eight sinks a
  new leaf buffer of the siblings' master is added on a buffer-driven net
  of the tree. A first attempt put such a buffer on the clock gate's own
  output, which slowed the whole subtree and broke hold on the start path
  product[0] to g_accumulator[9].value[0] by 9 ps.
* The short scan links and the new leaves left hold at -0.047 ns on new
  paths. repair_timing -hold on the touched nets now mends them.

The scan chains grow as given below. A new flop goes behind the nearest
flop whose successor has the same clock root and edge, so that no link
crosses from clk to clk_half, and no chain may grow beyond the shortest
start chain by more than half of the 5% target. The new links are 3.8 to
47.9 um long.

=====  ============  =============
Chain  Start length  After the ECO
=====  ============  =============
0      710           710
1      710           725
2      710           726
3      709           724
4      709           717
5      709           709
6      709           709
7      709           709
=====  ============  =============

The chains then differ by 2.40%. build/ternion_eco/patch/new_registers.rpt
lists each new register with its chain and the flop ahead of it, and the
trace of the final database equals that list (``make views``).

4. Figures
==========

The flow's own figures (slow and fast corners, every mode) before and after
are given below.

================================  =================  =================
Figure                            release 1.0        release 1.1 (eco2)
================================  =================  =================
Setup WNS (ns)                    +0.252             +0.251
Hold WNS (ns)                     +0.061             +0.060
Cells without fill                34,503             34,671
Utilization                       60.44%             60.71%
Worst macro read slack (ns)       1.196 (wgt_b)      1.196 (wgt_b)
clk plain skew, slow (ns)         0.257              0.277
Routing violations, antennas      0, 0               0, 0
Patch stage run time              n/a                13 s
================================  =================  =================

The clk figure grows because the latest plain register now arrives at
2.038 ns against 2.019 ns. The sign-off figures of the patched chip are in
runs/release2.rst.

5. Not checked
==============

The random comparison can miss a change that only a rare input pattern
shows. Such a register would be left unpatched and the equivalence checks
would fail, which they did not. The patch stage was run on this one change
only. A removed register, or a boundary cell that changes its kind, is
refused by scripts/functional_patch.py rather than handled.
