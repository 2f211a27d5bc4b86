.. ============================================================================
.. tsim1_timing_simulation.rst : the routed chip simulated with its delays
.. ============================================================================

================================================
tsim1: the routed chip simulated with its delays
================================================

The routed netlist of release 1.4 was simulated with the delays of its
final parasitics at the slow and the fast corner, with the kit's timed cell
and SRAM models and every timing check on. The layout is that of run tag1
in the build folder /var/cache/ternion/tsim-build, a copy of the build of
run so14: build/ternion/final/final.v (MD5 7661e446c757) with the final DEF
6665d82bf72e. ``make -k timing-sim timing-sim-bad check-sdf-bad``, the
line that ``make signoff`` now runs, ran at commit 11e4d01 at the first
clock's period of design.json, 8.5106 ns. The same targets ran with
``TSIM_PERIOD_NS=7.6923 TSIM_DIR=build/ternion/timing_sim_7p6923``, the
period of release 1.5, against the same layout, which was closed at
8.5106 ns. The later commits change the allow list's reason text, the
names of the runs' files and where the bad case's log cut is kept, and
add a time-out case. At commit 07a96fb the line at 8.5106 ns ran again
with the same results and the same violation list.

Every run at both periods met its annotation, and no timing check fired
outside the allow list at 8.5106 ns. The target still fails, because six
of the sixteen runs at each period fail on one check of the testbench,
which wants ``out_clk`` to rise 1.5 +/- 0.02 core periods after ``out_data``
changes and measures 1.577 to 1.599 (section 4). At 7.6923 ns two setup
violations at the read enables of u_coef_a and u_coef_b, 2.8 ns after
``rst_n`` falls, also fail the fast resets_data run.

1. Set-up
=========

flow/ternion/sdf.tcl runs once a corner in the router. It reads that
corner's core, pad and SRAM Liberty files, the final database, the
functional constraints and the final stage's SPEF of the corner, and
writes the SDF with six decimals, with the arcs that the mode's case
analysis leaves unused. Each session took about 1 s. ``make check-sdf``
found in both files the read paths of every macro (64, 16 or 32 bits
from A_CLK to A_DOUT), the setup and hold checks of its 12 address, data,
mask and enable pins, and the paths of all 32 pad cells.

The simulator runs each testbench with the SDF on its ``dut``, at the max
values of the slow file and the min values of the fast one, with the
kit's negative hold limits acting (Tools of the flow, section 3). Its
notifiers stay still, so a violation is reported and makes no X. The kit's
flop models check the scan data pin with no condition on the scan enable,
so with X from the notifiers functional flops turn X. A trial of
resets_spi at the slow corner with them failed with ``reset at write bit
7: FLAGS 000X after reset``. A first stage of a synchronizer therefore
takes a definite value, and metastability is not modelled.

The runs below were made at each period. The testbench runs take
``+period_ns`` at the period, and scan shift runs at the 40 ns that its
testbench fixes.

======================================  ===================  ==============
Run                                     Testbench            Corners
======================================  ===================  ==============
workload, the whole run                 ternion_tb           slow, fast
resets_spi                              ternion_tb           slow, fast
resets_data                             ternion_tb           slow, fast
bist                                    ternion_tb           slow, fast
scan shift through the eight chains     scan_shift_tb        slow, fast
bist_fault with a stuck cell in each    ternion_tb           slow
of the six macros (the cells of
``make check-bist-gate``)
======================================  ===================  ==============

The whole workload run took 50 s, so no shorter run was needed.

2. Results
==========

The table gives each run's result and wall time. PASS means exit status
0, the testbench's pass line, full annotation and no violation outside the
allow list.

========================  ==================  =======  ==================  =======
Run                       8.5106 ns           s        7.6923 ns           s
========================  ==================  =======  ==================  =======
slow_workload             FAIL, out_clk       50.4     FAIL, out_clk       59.4
slow_resets_spi           PASS                12.2     PASS                14.3
slow_resets_data          FAIL, out_clk       142.6    FAIL, out_clk       171.0
slow_bist                 FAIL, out_clk       24.7     FAIL, out_clk       27.8
slow_scan_shift           PASS                24.0     PASS                27.1
fast_workload             FAIL, out_clk       45.1     FAIL, out_clk       53.3
fast_resets_spi           PASS                11.2     PASS                13.5
fast_resets_data          FAIL, out_clk       136.4    FAIL, out_clk and   162.8
                                                       2 violations
fast_bist                 FAIL, out_clk       32.2     FAIL, out_clk       24.8
fast_scan_shift           PASS                27.6     PASS                28.4
slow_bist_fault_u_coef_a  PASS                7.8      PASS                8.2
slow_bist_fault_u_coef_b  PASS                7.4      PASS                8.3
slow_bist_fault_u_tmpl_a  PASS                7.5      PASS                7.8
slow_bist_fault_u_tmpl_b  PASS                4.8      PASS                8.5
slow_bist_fault_u_wgt_a   PASS                7.9      PASS                7.6
slow_bist_fault_u_wgt_b   PASS                6.9      PASS                6.8
========================  ==================  =======  ==================  =======

The targets took the wall times below, with two runs of four threads at a
time, beside another layout job on the machine.

=================================================  ==========
Target                                             Wall time
=================================================  ==========
timing-sim, timing-sim-bad and check-sdf-bad,      347 s
8.5106 ns (check-sdf and the SDF writes included)
the same at 7.6923 ns                              396 s
the same at 8.5106 ns at commit 07a96fb, with the  369 s
time-out case
timing-sim-bad alone, before the time-out case     30.2 s
check-sdf-bad alone                                3.5 s
=================================================  ==========

3. Annotation
=============

Every run of a corner gave the same counts, given below for the slow
corner. The netlist holds 35,960 instances, of which 35,537 are of cell
models with timing (the 423 tie cells have none). The SDF has a cell for
each of them and one for the top.

================================================  ==========  ==========
Count                                             Found       Expected
================================================  ==========  ==========
SDF cells matched                                 35,538      35,538
Instances annotatable                             35,537      35,537
Instances fully annotated                         35,531      35,531
Instances partly annotated (the six SRAMs)        6           6
Instances without delays                          0           0
IOPATH entries applied                            137,496     137,496
TIMINGCHECK entries applied                       104,826     104,826
INTERCONNECT entries applied                      96,490      96,490
INTERCONNECT entries to the 32 bond pads, which   32          32
the netlist leaves out
================================================  ==========  ==========

The fast file has 104,824 timing checks, all applied. Each SRAM keeps its
A_BIST_CLK to A_DOUT path at the model's 1 ns, because the Liberty files
have no such arc. The slow corner reports 6 negative-limit windows that
cannot be met, the fast one none.

4. The out_clk check
====================

The testbench checks at every rising edge of ``out_clk`` that the last
change of ``out_data`` lies 1.5 core periods before it, within 0.02
periods (0.17 ns). On the routed chip the lag is 1.589 periods at the slow
corner and 1.577 at the fast one at 8.5106 ns, and 1.599 and 1.586 at
7.6923 ns, in every run that sends results. The excess comes mostly from
the clk input pad, which the constraints drive with a 1 ns transition. Its
falling edge, which clocks ``out_clk_q``, takes 1.274 ns at the slow
corner and its rising edge 0.131 ns (0.945 and 0.053 ns at the fast
corner). The specification, section 7.2, gives the board's window of
7.7 ns setup and 1.0 ns hold at ``out_clk``. A session of the router that
read the slow corner's files as flow/ternion/sdf.tcl does, with clk
defined anew at 7.6923 ns, met it with 3.43 ns of setup slack. The check
was written for the zero-delay runs, where the lag is exact.

The testbench prints its first 12 failed checks, which are all this one,
so its other checks of these six runs are not seen. Their counts (3,060
in the workload, 8,852 in resets_data and 128 in bist at 8.5106 ns) are
equal at both corners. The testbench is locked, so the check stays as it
is, and ``make timing-sim``, and with it ``make signoff``, fails until it
is settled.

5. Violations
=============

No hold, width, removal or recovery check outside the reset synchronizers
fired in any run. The violations of all runs are grouped below by the
allow list's row (constraints/timing_sim_allow.tsv, rows by line). The
full list by instance, check and pin, with the runs of each, is in
runs/tsim1_violations_8p5106.tsv and runs/tsim1_violations_7p6923.tsv,
written by ``make timing-sim`` (``scripts/timing_sim_report.py summary
--violations``).

=============================================  =====  ===========  ===========
Check and pin, row                             Row    8.5106 ns    7.6923 ns
                                                      (instances,  (instances,
                                                      violations)  violations)
=============================================  =====  ===========  ===========
setup on D, first stage of a synchronizer      11     11, 3,598    11, 7,700
recovery on RESET_B, reset synchronizer        12     2, 2         none
setup on SCD, scan_en low for the run          13     56, 3,175    155, 6,608
setup on D, power-up                           14     17, 170      42, 420
setup on SCE, power-up                         14     88, 826      24, 96
setup on GATE, power-up                        14     1, 10        none
setup on D, first 25 ns of a reset             15     30, 39       51, 60
setup on GATE, first 25 ns of a reset          15     6, 7         5, 5
setup on D or SCD (one limit), rows 13 and 15  13,15  1, 4         none
setup on A_REN of u_coef_a and u_coef_b        none   none         2, 2
=============================================  =====  ===========  ===========

The first stages that violate are those of the input FIFO's Gray pointer
synchronizers (``u_sync_rd_ptr.stage1[0..4]``, ``u_sync_wr_ptr.stage1[0..4]``)
and of the SPI request synchronizer (``u_spi_target.u_sync.stage1[1]``).
No second stage violates on D outside a reset window. The two recovery
violations are on both stages of ``u_sync_clk`` in resets_data at the
slow corner. The SCD violations come from chain links between domains,
such as ``out_clk_q``, whose SCD follows ``u_adc_rx.high_byte[3]`` of the
adc_clk domain.

The two violations outside the list, in the fast resets_data run at
7.6923 ns, read::

     1   379688.874   379688.874    0.2408  setup     A_REN    NOT ALLOWED      u_core.u_coef_a.u_macro
     1   379688.879   379688.879    0.2157  setup     A_REN    NOT ALLOWED      u_core.u_coef_b.u_macro

``rst_n`` fell at the pin at 379,686.116 ns and the data path reset at
379,688.148 ns, so the reset cleared the read enable at the macros' clock
edge. Where the word read goes after that was not traced. Whether such a
read may be cut by a reset was not decided, so no row allows it. At
8.5106 ns the reset falls at another phase of clk and no macro pin fired.

6. Bad cases
============

``make timing-sim-bad`` raised the wire into the D pin of
``u_core.u_bist_ctrl.u_collar_tmpl_a.address[0]``, which a gate of the
address counter's clk registers drives, from 0.000036 ns to 9.5106 ns
(the period plus 1 ns) in a copy of the slow SDF, and ran
slow_bist_fault_u_coef_a on it. The run failed as it must::

    [204002.063 ns] CHECK FAILED: bist_done did not rise
    [206028.063 ns] CHECK FAILED: BIST_RESULT with a faulty macro: register 000c reads 3b05, expected 3f01 (mask ffff)
    timing run slow_bist_fault_u_coef_a FAIL: testbench: BENCH FAIL (4 failed checks), first failing check: bist_done did not rise

No timing check fired on that register, since the late value lands after
the next edge. The same raise on the collar's ``data_bit`` was tried first
and the run passed, so a slip of the March data bit of u_tmpl_a goes
unseen by the BIST run.

The verdict of slow_resets_spi was given again on its own logs, and failed
without the synchronizer row (335 violations outside the list at
8.5106 ns, 1,273 at 7.6923 ns) and with one instance counted as without
delays. tools/timing_log.py stopped with status 2 on the log without its
annotation line. At commit 07a96fb, slow_resets_spi stopped after 2 s of
wall time failed as ``FAIL: time-out, cannot run``, since its log had no
check summary. ``make check-sdf-bad`` failed on the slow SDF without
u_wgt_b's read paths (``FAIL u_core.u_wgt_b.u_macro: no A_CLK to A_DOUT
path``).

7. Not run and open
===================

* The out_clk check of the testbench (section 4) fails the workload,
  resets_data and bist runs at both corners and both periods, and hides
  the rest of their checks. It needs a tolerance for a routed chip, in a
  testbench that is locked.
* The SDF carries no derate and no clock uncertainty, so the runs have
  more margin than static timing. At 7.6923 ns the router's timer gives
  -0.128 ns at ``u_weighting.product_high[24]`` and -0.646 ns at the
  output ``irq`` at the slow corner with both. The runs found no violation
  at that register, and they time no output port.
* The SRAMs keep A_BIST_CLK to A_DOUT at 1 ns. A_CLK and A_BIST_CLK are
  both clocked from clk, so a read can follow that path, and the runs do
  not bound the macro read time.
* The allow list admits violations by time window: 25 ns after each reset
  assertion, and before the first release of ``rst_n``. A real fault in
  those windows would pass.
* The read enable violations at 7.6923 ns (section 5) are open.
* The report names a violation's pin by its limit among the instance's
  checks in the SDF. Where two pins share the limit, each must be allowed,
  as for one pair of D and SCD on ``u_sync_clk.release_q[1]`` at
  8.5106 ns. A limit that names no pin is not allowed.
* The test_mode, monitor, spi, strobes, sets64, swaps and saturation runs
  were not simulated with delays. bist_fault ran at the slow corner only.
* The sign-off command and the rest of ``make signoff`` were not run.
