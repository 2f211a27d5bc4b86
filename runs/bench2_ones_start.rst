.. ============================================================================
.. bench2_ones_start.rst : the RTL testbench from an all-ones start
.. ============================================================================

============================================
bench2: the testbench from an all-ones start
============================================

The sign-off runs the testbench on the RTL from zeros, but the netlists from
random starts and from all ones. ``make check-bench-ones`` now runs every run
of the testbench on the RTL with each register and memory of the chip at 1.
Before the assertions were changed (commit 0f43a17) every run failed::

    FAIL workload, see build/gatesim/bench_ones/workload.log
    ...
    FAIL bist_fault, see build/gatesim/bench_ones/bist_fault.log
    10 of 10 runs failed from ones

Each log ends with BENCH PASS, so the testbench's own checks held. Every
run had the same 37 assertion failures, all at the first two clk edges
(4.26 and 12.77 ns), long before ``rst_n`` falls at 100 ns. They came from
a_bist_switch_quiet in the six memory wrappers, a_enable_edge_quiet and
a_block_covers_enable in the six March collars, and a_running_leads_block
in bist_ctrl. With every flop at 1 the collars start with ``bist_en``,
``bist_men`` and ``functional_block`` high and an unknown phase, which they
leave at the first edge. The simulator's lines are kept in
``tools/logs/bench2_ones_start.log``.

1. Fix
======

Every module with assertions now has a flag ``reset_seen``, with a start
value of 0, set at a clk edge that finds the module's own reset low
(``dp_rst_n`` in page_ctrl, ``rst_n`` elsewhere, which is ``rst_clk_n`` or
``rst_dp_n`` at the instance). Each ``disable iff`` adds ``!reset_seen``
(commit 59812e1). The flag is only read by the assertions, so synthesis
drops it. It warns once per module that the start value is not held by
cells.

A first form set the flag on the falling edge of the reset. The page_ctrl
proof then reached none of its seven covers and its prove task passed
vacuously, because the flag added a second clock to the formal model. The
flag is therefore clocked by clk, which the interface requires to run
during every reset.

2. Results
==========

The runs before and after the change are given below.

=====================================  =====================  =====================
Check                                  Before (0f43a17)       After (cda07cd)
=====================================  =====================  =====================
check-bench-ones, from ones            0 of 10 runs pass      11 of 11 runs pass
assertion failures per run             37                     0
runs from X (four states)              not run                10 of 10 pass
synthesized netlist, md5               afaa1438...d7c6        afaa1438...d7c6
page_ctrl proof, prove and cover       pass                   pass
page_ctrl proof, broken copy           fails (as it must)     fails (as it must)
=====================================  =====================  =====================

The eleventh run (test_mode) came with commit cda07cd. The runs from X were
made at commit 635d07b, before it. ``make synth`` gave the same netlist
before and after the change, afaa1438f11e9eadc80749064cd3d7c6, with 29,338
cells and 5,675 registers. The workload run from ones gives the same
figures as from zeros: 50.000 MS/s and a latency of 21 cycles.

The assertions still fire after the reset. Two broken copies of the RTL,
run from ones outside the project, showed it:

* A collar whose ``bist_men`` also rises in ENTER fails the bist run with
  a_enable_edge_quiet and a_bist_switch_quiet in all six macros at
  16,967.58 ns, when BIST starts.
* An xtalk_array whose coefficient writes ignore the array's reads fails
  the swaps run with a_port_shared from 649.2 us.

3. Not checked
==============

The sign-off's gate-level check was not run, since this build holds no
routed netlist. The new run and the macro models were run only on the
synthesized netlist, from X, from ones and from two random starts (test_mode
and bist), and workload and bist_fault from X, all passing.
