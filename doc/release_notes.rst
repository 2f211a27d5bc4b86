.. ============================================================================
.. release_notes.rst : ternion-dcds releases 1.9 to 1.0, and rebuilds
.. ============================================================================

==============================
ternion-dcds release notes
==============================

1. Release 1.9
==============

1.1 Change
----------

Release 1.9 mends two defects of the release 1.8 RTL and lays the chip out
again from synthesis, with the pad ring, pinout, outline, floorplan and
spare plan of release 1.8.

A completed ADC sample now enters the input FIFO at the rising edge of
adc_clk that completes it. adc_rx had registered the sample at that edge
and the FIFO wrote it one adc_clk period later, so a stopped adc_clk held a
pixel's last sample back: no results until adc_clk ran again, the pixel
dropped when ACQ_EN was cleared meanwhile, and MON_DONE late. adc_rx keeps
only its falling-edge stage, and the FIFO's row registers take the low
byte from the pads at the completing edge, which also advances the write
pointer (plan section 7.1). Channel 0 now leaves 18.2 to 18.9 core cycles
after the completing edge, with adc_clk stopped or at 1 MHz, and the
latency figure fell from 21 to 18 cycles.

FIFO_OVERFLOW and MON_OVERFLOW are now set by each event. Both were set
from levels that hold until the data path reset or the next MON_START, so
a write of 1 was undone at once. The FIFO's write side sends each lost
sample as a toggle through the synchronizer and waits for the clk side's
acknowledge before it sends the next, so that no report is missed while
clk is stopped (plan section 6.2). The monitor sends one pulse per
saturating addition. The other flag sources were read and are one-cycle
pulses already (runs/bench9_completing_edge.rst).

The clock stage changed twice for the new layout (runs/lay19_tree_slew.rst).
An SRAM leaf whose lead leaves its window tries the nets above it and
keeps the one nearest the middle, since the builder had put both leaves of
u_coef_a below another leaf. The ungated tree's buffers are sized for a
slew of 0.15 ns before and after the balance, since the balance had hung
three gates and two leaves on one sg13g2_buf_4, whose 0.435 ns slew made
196 registers up to 0.45 ns late. The plain clk spread is 0.297 ns at the
slow corner, wider than release 1.8's 0.217 ns.

The interface and integration notes were corrected where they disagreed
with the design and completed where they left the outcome open: the soft
reset and ACQ_EN with adc_clk stopped, the SPI frame state after rst_n,
the core clock range of 117.5 to 130 MHz, when a write takes effect, the
spi_sck high and low times, DP_IDLE inside a pixel, FIFO_OVERFLOW and
strobes while acquisition is off, the start, lines and end of a monitor
run, a pending swap when acquisition stops, a refused table write, a
refused ACQ_EN, the bounds on setting a flag and the level at which
adc_clk may stop. The SPI read's crossing reason and comment name the
clock range as their condition.

The metal-only stage takes the stand-in change tests/cases/spare_standin.patch
again. The registered change eco/spare_registered.patch, which set the two
overflow flags on the rise of their levels, no longer applies to this RTL
and is not the repair, since a flag set that way misses every event after
the first clear. It stays in the tree with signoff/ternion_spare.toml,
outside ``make signoff`` and the landing checks, and runs at commit 1e4ca8e.

1.2 Sign-off
------------

The layout of record is run lay19d (commit b660120, final DEF
6985769f0e2c). The sign-off command with ``--record`` on its bench, size,
placement, routing, power, slack, exceptions, constrained and goals checks
wrote the chip's rows of runs/signoff.csv anew (run rec19d), and at the
8.5106 ns of the 117.5 MHz part its slack check passed with +1.192 ns of
setup and +0.095 ns of hold (run mission3). ``make signoff`` on a clean
clone of 1c89686 rebuilt the final DEF 6985769f0e2c, gave SIGNOFF PASS, 29
passed (the lock check has nothing to compare outside the project's home),
passed the project's own checks with their bad cases, the proofs and all 40
timing runs with their bad cases, and exited with status 0 in 2 h 2 min,
with other runs beside it in its first hour (run so26).

Release 1.8 was built again from its own commit, with its final DEF
850f0da867bd (run rb18, section 11). The landing checks (``.ci/run``)
passed on a clean clone of 1c89686 with an empty HOME in 18 minutes (run
ci21).

1.3 Performance
---------------

The chip's figures beside those of release 1.8 are given below. The
release 1.8 figures come from runs lay18, so23, mission2 and so24, those of
release 1.9 from the runs named in the table.

+--------------------------------+------------------------+--------------------------------+
| Figure                         | Release 1.8            | Release 1.9                    |
+================================+========================+================================+
| Final DEF                      | 850f0da867bd           | 6985769f0e2c (run lay19d)      |
+--------------------------------+------------------------+--------------------------------+
| Setup slack                    | +0.231 ns              | +0.374 ns (rec19d)             |
+--------------------------------+------------------------+--------------------------------+
| Hold slack                     | +0.115 ns              | +0.095 ns (rec19d)             |
+--------------------------------+------------------------+--------------------------------+
| Setup and hold at 8.5106 ns    | +1.050 ns, +0.115 ns   | +1.192 ns, +0.095 ns           |
|                                |                        | (mission3)                     |
+--------------------------------+------------------------+--------------------------------+
| Core power on the workload     | 7.642 mW               | 7.174 mW (rec19d)              |
+--------------------------------+------------------------+--------------------------------+
| Clock power on the workload    | 3.294 mW               | 2.635 mW (rec19d)              |
+--------------------------------+------------------------+--------------------------------+
| Plain clk spread, slow and     | 0.217 ns, 0.102 ns     | 0.297 ns, 0.108 ns (lay19d)    |
| fast                           |                        |                                |
+--------------------------------+------------------------+--------------------------------+
| Plain adc_clk spread, slow     | 0.137 ns               | 0.200 ns (lay19d)              |
+--------------------------------+------------------------+--------------------------------+
| Buffers on clock nets          | 1,391                  | 1,187 (lay19d)                 |
+--------------------------------+------------------------+--------------------------------+
| Cells routed, without fill     | 36,826                 | 37,387 (lay19d)                |
+--------------------------------+------------------------+--------------------------------+
| Macro read slack (least)       | 0.724 ns               | 0.826 ns, u_wgt_a (lay19d)     |
+--------------------------------+------------------------+--------------------------------+
| Static IR drop                 | 0.085%                 | 0.083%, 0.996 mV (so26)        |
+--------------------------------+------------------------+--------------------------------+
| Latency                        | 21 cycles              | 18 cycles (rec19d)             |
+--------------------------------+------------------------+--------------------------------+
| Channel 0 after the completing | none until adc_clk     | 18.2 to 18.9 cycles (bench10)  |
| edge, adc_clk stopped          | runs again             |                                |
+--------------------------------+------------------------+--------------------------------+
| Throughput                     | 50.0 MS/s              | 50.0 MS/s (rec19d)             |
+--------------------------------+------------------------+--------------------------------+
| March C-                       | 5,133 cycles           | 5,133 cycles (rec19d)          |
+--------------------------------+------------------------+--------------------------------+
| Scan chains                    | 717 to 718             | 715 to 716 (lay19d)            |
+--------------------------------+------------------------+--------------------------------+
| Mutants, all and control       | 30 of 30, 19 of 20     | 30 of 30, 19 of 20 (so26)      |
+--------------------------------+------------------------+--------------------------------+
| Coverage, lines and branches   | 99.58%, 98.75%         | 100.00%, 99.75% (so26)         |
+--------------------------------+------------------------+--------------------------------+
| SCE hold of the spare flops,   | +0.482 ns worst        | +0.503 ns worst (lay19d)       |
| shift, fast                    |                        |                                |
+--------------------------------+------------------------+--------------------------------+
| Timing runs that pass          | 40 of 40               | 40 of 40 (so26)                |
+--------------------------------+------------------------+--------------------------------+
| Output bus at the pins, least  | 11.281 ns setup, 3.283 | 11.250 ns setup, 3.227 ns hold |
|                                | ns hold                | (so26)                         |
+--------------------------------+------------------------+--------------------------------+
| All 12 runs of the testbench   | 75 s                   | 104 s (rec19d)                 |
| at RTL                         |                        |                                |
+--------------------------------+------------------------+--------------------------------+
| make signoff                   | exit 2 in 1 h 25 min,  | exit 0 in 2 h 2 min (so26)     |
|                                | on a bad case          |                                |
+--------------------------------+------------------------+--------------------------------+

1.4 Verification
----------------

Cases for both defects went into the testbench before the RTL changed
(commit 04eb3d0): adc_clk stopped high and stopped low after the edge that
completes a pixel's last sample, the same followed by a write of 0 to
ACQ_EN 500 ns later, the monitor's end with adc_clk stopped, an adc_clk of
1 MHz, and a clear of FIFO_OVERFLOW and of MON_OVERFLOW each followed by
a later event. They fail 16 checks on the release 1.8 RTL and pass on the
mended one (runs bench9 and bench10). The monitor saturation case needs
8,192 sets before a sum can saturate, so the testbench's 12 runs take about
104 s at RTL, and the case is left out of the timing runs. The change was
reviewed (doc/design_review.rst section 12, findings V31 to V34). V32 and
V33 were taken into the interface and the plan, and V31, a loss of two
samples after clk has stopped while adc_clk ran, stays open with a rule for
the host in interface section 1.

1.5 Build and checks
--------------------

The build and checks are those of release 1.8 (section 2.5), with these
changes. The clock stage sizes the ungated tree's buffers for slew before
and after the balance (``clock_tree_slew`` in flow/ternion/setup.tcl) and
moves an SRAM leaf that misses its lead window up the tree. The timing
runs allow setup and hold on D of the input FIFO's rows while the adc_clk
side's reset synchronizer is cleared. ``make spare-eco`` takes
tests/cases/spare_standin.patch by default, and ``make spare-signoff``
is left out of ``make signoff`` and the landing checks as before.

1.6 Closed and open
-------------------

Closed in this release:

* a sample enters the input FIFO at the adc_clk edge that completes it,
  so a stopped adc_clk holds back no result, no pixel is dropped when
  ACQ_EN is cleared after its last sample, and MON_DONE keeps its bound;
* FIFO_OVERFLOW and MON_OVERFLOW are set by each lost sample and each
  saturating addition, and a clear holds until the next event;
* the interface and integration notes state the design's behaviour where
  they were wrong or left it open, and the core clock range of 117.5 to
  130 MHz;
* release 1.8 rebuilt from its commit with its checksum (section 11).

Open:

* the plain register spread of clk, 0.297 ns, and of adc_clk, 0.200 ns,
  at the slow corner, above the 0.15 ns bound given to the tree builder
  and wider than release 1.8's 0.217 and 0.137 ns (runs/lay19_tree_slew.rst);
* after clk has stopped while adc_clk ran, a stopped or slow adc_clk can
  lose the samples at its first two rising edges and set FIFO_OVERFLOW
  again, which a soft reset avoids (interface section 1, review V31);
* a lost sample or a saturating addition in the last cycles before a soft
  reset may leave its flag unset (review V34);
* the spare flops are balanced by the builder alone, since the balance
  reads the func arrivals, where their gates are closed;
* a reset with rst_n that falls within about 1 ns of a clk edge at which
  a macro is accessed may corrupt that word (interface section 9.2);
* the SRAM models' checks report without making X, and the registers
  without a reset are not held to the known rule;
* the test_mode run cannot check the order of a sample's bytes in test
  mode, since a tester byte lasts a whole cycle;
* the sign-off's macro power stays low for a reason of the command
  (release 1.2, runs/power1_baseline.rst section 6);
* the layout and sign-off read the platform's Liberty 0.1.3;
* the testbench's 12 runs take about 104 s at RTL, over the 40 s that the
  sign-off names in a note, and the saturation run's monitor case is left
  out of the timing runs.

2. Release 1.8
==============

2.1 Change
----------

Release 1.8 lays the chip out again from the RTL of release 1.7, with the
same pad ring, pinout, outline, floorplan and spare plan, a clk tree built
against its bound, and spare clusters whose flops a metal-only change can
clock without a hold miss. No function changed, and the testbench is that
of release 1.7.

The tree builder now makes every leaf from one cell, sg13g2_buf_8, so that
a leaf's delay no longer follows its load. The clock stage then balances
the gated branches against clk's median arrival in two passes: a free
register on a leaf of its own joins a leaf nearby, each clock gate is hung
on its net or the one above and the first buffer behind it sized, the
leaves are sized, and a register still far off moves to a net of its
branch. The SRAMs' leaves are sized to keep their lead. On the global
routes the route stage sizes the branches once more, and undoes the pass
where it widens the spread (plan section 9.5, runs/cts3_balanced_tree.rst).
The plain clk spread fell from 0.304 to 0.217 ns at the slow corner and
from 0.110 to 0.102 ns at the fast one, still above the 0.15 ns bound,
which stays open. Routing moves whole branches by up to 0.05 ns against
the placement estimate, which the balance cannot foresee.

Each spare cluster's clock gate now hangs on the clk net from placement
on, with GATE tied low and SCE on ``scan_en``, so the tree builder
balances it and the spare flops are timed in the shift mode, where the
base's hold repair and sign-off cover their SCE paths (worst +0.482 ns at
the fast corner). Four delay cells a cluster wait for the flops' shift
paths. The metal-only stage keeps the gate's clock, enables the gate from
a spare inverter or, for a register behind one of the design's clock
gates, from that gate's enable, and joins a chain through the flop's two
delay cells (plan section 14.1). It also mends pins whose cones share only
logic that the change leaves alone at nets of their own, proved together.
The ECO stage now repairs hold on the extracted wires where any mode
misses the chip's 0.08 ns.

The stand-in change of the metal-only stage is now a registered one,
eco/spare_registered.patch: FIFO_OVERFLOW and MON_OVERFLOW were set by
levels that hold until the data path reset and the next MON_START, so a
write of 1 was undone in the next cycle and irq stayed asserted. Each flag
is now set on the rise of its level, which two new registers on the
free-running clock hold, as BIST_DONE already is, while the flag gate's
enable still follows the levels. The patch carries its test, the task
run_flag_levels at the end of the saturation run, which fails on the
unchanged RTL (FLAGS 0004 after a write of 1 to bit 2) and passes with the
change (run spare10). Interface
section 5.5 would then say that each of the two flags is set once a level
rises; the patch does not change the interface document, which the stage
does not copy.

2.2 Sign-off
------------

The layout of record is run lay18 (commit 82f3d5d, final DEF 850f0da867bd).
``signoff run signoff/ternion.toml --record`` on it gave SIGNOFF PASS, 29
passed, with runs/signoff.csv written anew (run so23), and at the 8.5106 ns
of the 117.5 MHz part its slack check passed with +1.050 ns of setup and
+0.115 ns of hold (run mission2). ``make signoff`` on a clean checkout of
767bad8, beside the project's home, rebuilt the final DEF 850f0da867bd,
gave SIGNOFF PASS, 30 passed, passed the project's own checks with their
bad cases up to ``make spare-eco-bad`` and all 40 timing runs with their
bad cases, and exited with status 2 in 1 h 25 min (run so24). The bad case
spare-register-bad looks for the message of a missing spare flop, and the
stage named the register's clock instead, so make stopped before the proofs
of that step. Commit 2ac516c restores the message, and ``make
spare-eco-bad`` passes on it in the home. A clean ``make signoff`` of
2ac516c was started and not completed before the release was landed.
``signoff run signoff/ternion.toml --release`` in the home on 767bad8 gave
SIGNOFF PASS, 30 passed, the lock and the record compared, in 75 minutes
while run so24 ran beside it (run rel10).

The registered stand-in change was made by ``make spare-eco`` on that
layout and judged by the whole of signoff/ternion_spare.toml on the changed
chip's GDS (run spare10). Its first whole run passed 30 checks, the
equivalence and the frozen check among them, and failed only the record
check, since runs/signoff.csv had no row for ternion-spare. The whole run
was made again with ``--record``, which wrote the change's rows into
runs/signoff.csv, and gave SIGNOFF PASS, 30 passed, in 93 minutes beside
runs so24 and rel10. Its scan shift through the changed chains passed (8
chains, 1,696 steps at 40 ns). Row spare_eco_m1 left ``signoff/pending``,
which is now empty. Release notes section 7 keep release 1.3's miss of run
spare5, whose cause (a spare gate hung under a leaf of registers and a scan
enable that no spare was timed on) the base of this release removes.

Release 1.7 was built again from its own commit, with its final DEF
78a9a90cfcc5 (run rb17, section 11). The landing checks (``.ci/run``)
passed on a clean clone of 2ac516c with an empty HOME in 17 minutes (run
ci19), the proofs of ``make proof`` among them, and again on b09d5ac in 16
minutes (run ci20).

2.3 Performance
---------------

The chip's figures beside those of release 1.7 are given below. The
release 1.7 figures come from runs rel9, tsim5 and so22, those of release
1.8 from runs lay18, so23, mission2, spare10, so24 and rel10.

+--------------------------------+------------------------+--------------------------------+
| Figure                         | Release 1.7            | Release 1.8                    |
+================================+========================+================================+
| Final DEF                      | 78a9a90cfcc5           | 850f0da867bd (run lay18)       |
+--------------------------------+------------------------+--------------------------------+
| Setup slack                    | +0.156 ns              | +0.231 ns (so23)               |
+--------------------------------+------------------------+--------------------------------+
| Hold slack                     | +0.081 ns              | +0.115 ns (so23)               |
+--------------------------------+------------------------+--------------------------------+
| Setup and hold at 8.5106 ns    | +0.975 ns, +0.081 ns   | +1.050 ns, +0.115 ns           |
|                                |                        | (mission2)                     |
+--------------------------------+------------------------+--------------------------------+
| Core power on the workload     | 6.629 mW               | 7.642 mW (so23)                |
+--------------------------------+------------------------+--------------------------------+
| Clock power on the workload    | 2.336 mW               | 3.294 mW (so23)                |
+--------------------------------+------------------------+--------------------------------+
| Plain clk spread, slow and     | 0.304 ns, 0.110 ns     | 0.217 ns, 0.102 ns (lay18)     |
| fast                           |                        |                                |
+--------------------------------+------------------------+--------------------------------+
| Plain adc_clk spread, slow     | 0.221 ns               | 0.137 ns (lay18)               |
+--------------------------------+------------------------+--------------------------------+
| Clock buffers of the tree      | 1,239                  | 1,391 (lay18)                  |
+--------------------------------+------------------------+--------------------------------+
| Cells routed, without fill     | 36,212                 | 36,826 (lay18)                 |
+--------------------------------+------------------------+--------------------------------+
| Macro read slack (least)       | 0.703 ns               | 0.724 ns (lay18)               |
+--------------------------------+------------------------+--------------------------------+
| Static IR drop                 | 0.073%                 | 0.085% (so23)                  |
+--------------------------------+------------------------+--------------------------------+
| Latency                        | 21 cycles              | 21 cycles (so23)               |
+--------------------------------+------------------------+--------------------------------+
| Throughput                     | 50.0 MS/s              | 50.0 MS/s (so23)               |
+--------------------------------+------------------------+--------------------------------+
| March C-                       | 5,133 cycles           | 5,133 cycles (so23)            |
+--------------------------------+------------------------+--------------------------------+
| Scan chains                    | 717 to 718             | 717 to 718 (lay18)             |
+--------------------------------+------------------------+--------------------------------+
| Mutants, all and control       | 30 of 30, 19 of 20     | 30 of 30, 19 of 20 (so23)      |
+--------------------------------+------------------------+--------------------------------+
| Coverage, lines and branches   | 99.58%, 98.75%         | 99.58%, 98.75% (so23)          |
+--------------------------------+------------------------+--------------------------------+
| Spare cells and ties           | 512 and 160            | 640 and 160 (lay18)            |
+--------------------------------+------------------------+--------------------------------+
| SCE hold of the spare flops,   | not timed              | +0.482 ns worst (lay18)        |
| shift, fast                    |                        |                                |
+--------------------------------+------------------------+--------------------------------+
| Registered change on the       | hold missed by 0.133   | whole sign-off passes; shift   |
| spares                         | ns in shift (spare5,   | hold at SCE and SCD +0.215 ns  |
|                                | release 1.3)           | least, fast (spare10)          |
+--------------------------------+------------------------+--------------------------------+
| Timing runs that pass          | 40 of 40               | 40 of 40 (so24)                |
+--------------------------------+------------------------+--------------------------------+
| Output bus at the pins, least  | 11.206 ns setup, 3.302 | 11.281 ns setup, 3.283 ns hold |
|                                | ns hold                | (so24)                         |
+--------------------------------+------------------------+--------------------------------+
| make signoff                   | exit 0, 1 h 24 min     | exit 2 in 1 h 25 min, on a bad |
|                                |                        | case (so24)                    |
+--------------------------------+------------------------+--------------------------------+

2.4 Verification
----------------

The testbench, the model and the bench runs of design.json are those of
release 1.7, and every file in tb/ equals its locked copy. The clock and
spare change was reviewed before the layout runs (doc/design_review.rst
section 11, findings V22 to V30), and V22 (a cluster for a register
behind a design clock gate), V25 (the global sizing undone where it
widens), V28 (the plan's figures) and the counting of V23 and V24 were
taken into the release. The stage's rule for a register behind a design
clock gate has a case that must map (``make spare-gated-register``, in
``make spare-eco-bad``).

2.5 Build and checks
--------------------

The build and checks are those of release 1.7 (section 3.5), with these
changes. ``signoff/ternion_chip.toml`` holds the settings that the chip and
its metal-only change share, and ``signoff/ternion_spare.toml`` judges the
changed chip in whole, on its own GDS, against the chip's final layout.
``make spare-signoff`` runs that sign-off and the scan shift through the
changed chains. ``make clock-picture`` draws the clk tree over the
floorplan from the final DEF. ``make spare-eco`` takes
eco/spare_registered.patch by default, and ``make spare-eco-bad`` adds the
case of a register behind a design clock gate.

2.6 Closed and open
-------------------

Closed in this release:

* spare clusters whose flops a metal-only change clocks without a hold
  miss: each gate on the clk tree from the base, the flops' scan enable
  repaired and signed off with the chip, and two delay cells a flop for
  its shift paths (plan section 14.1);
* a registered metal-only change signed off in whole on the changed
  chip's own GDS, with the scan shift through its chains (run spare10),
  so row spare_eco_m1 left ``signoff/pending``; release 1.3's miss stays
  in section 7;
* a register behind one of the design's clock gates on clk mapped onto
  the spares (``make spare-gated-register``);
* hold at +0.115 ns in every mode and corner, with a repair on the
  extracted wires where a mode misses 0.08 ns;
* release 1.7 rebuilt from its commit with its checksum (section 11).

Open:

* the clk plain register spread of 0.217 ns at the slow corner, above the
  0.15 ns bound given to the tree builder, after the third attempt (runs
  cts2 and cts3): routing moves whole branches by up to 0.05 ns against
  the clock stage's estimate, and a balance on the extracted wires would
  be a repair of the routed tree;
* the spare flops are balanced by the builder alone, 0.174 ns early to
  0.027 ns late in scan shift, since the balance reads the func arrivals,
  where their gates are closed;
* a reset with rst_n that falls within about 1 ns of a clk edge at which
  a macro is accessed may corrupt that word (interface section 9.2);
* the SRAM models' checks report without making X, and the 4,072
  registers without a reset are not held to the known rule;
* the test_mode run cannot check the order of a sample's bytes in test
  mode, since a tester byte lasts a whole cycle;
* the sign-off's macro power stays low for a reason of the command
  (release 1.2, runs/power1_baseline.rst section 6);
* the layout and sign-off read the platform's Liberty 0.1.3.

3. Release 1.7
==============

3.1 Change
----------

Release 1.7 hands off the 130 MHz chip of release 1.5 with its timing runs
held to the chip's ratings. The function, the RTL, the layout and the
final DEF (78a9a90cfcc5) are those of release 1.5. Interface section 11
now gives test mode's timing at the pins in a table: ``clk`` at 40 ns or
more with 20 ns phases, in shift and in capture, tester inputs valid at
most 10 ns after each rising edge and outputs valid 10 ns before the next.
The table is what constraints/ternion_shift.sdc times. The section and the
pin table of section 1 had given the 25 MHz limit for scan shift alone,
while the functional constraints hold ``test_mode`` low, so capture in
test mode was timed at 40 ns only. The constraints were right and the
specification was corrected, so no timing changed. The review of the change
(doc/design_review.rst section 10) added that ``spi_cs_n`` is held low in
scan shift, since it clears 52 registers of chains 5 and 6, that ``clk``
has a 50% duty, and that the first access after ``rst_n`` waits six clk
periods (46.2 ns at 130 MHz).

A run with delays now drives every input within the rating that the
interface specification gives it and samples every output inside its
window. The testbench keeps the ratings once, in tb/pin_ratings_pkg.sv,
and its pin rating check (tb/pin_rating_check.sv) fails a run with delays
at any drive beyond one. A stimulus beyond a rating stays in the
zero-delay runs with all its checks. With delays it runs at the ratings
where they still reach the state that it tests, and is left out where
they cannot, and the log says which. One rule serves the three runs that
release 1.6 had handled apart:

* test_mode runs with delays at its rated 40 ns, and the testbench drives
  the ADC byte 1.0 ns after each rising edge of ``clk`` and strobes the
  outputs 1.0 ns before the next, at zero delay too. A tester byte lasts a
  whole cycle, so each sample carries it twice. The zero-delay run at
  7.6923 ns stays among the bench runs of design.json, and the run with
  delays at 7.6923 ns is the bad case of the pin rating check.
* The swaps run's SPI burst at 4 ns stays in the zero-delay run. With
  delays the burst is left out and its pixels and swap run, since at the
  rated 20 MHz a word never arrives while the write buffer waits.
* The strobes run's over-run keeps adc_clk at its rated 20 ns with delays
  and slows ``clk`` to 12 ns instead, so that the array falls behind the
  bus within every rating. Release 1.6's allow-list row for the ADC
  capture while adc_clk ran at 10 ns is gone, because a row would let a
  stimulus beyond the chip's timing pass its checks unseen, where the rule
  keeps every run within the timing that the chip is signed off for.

The scan shift testbench drives 1.0 ns after each rising edge and strobes
1.0 ns before the next, and counts the falling-edge register that heads a
chain as taking its bit in the cycle of its input. The over-run at the
ratings put the soft reset at a new phase of adc_clk and met a setup
violation on GATE of one of the input FIFO's row clock gates, whose
enables that reset clears at any phase. A row allows it while the adc_clk
side's reset synchronizer is cleared, with its reason (run tsim5).

The stimuli that changed are given below with their ratings. Their
results before and after are given in runs/tsim5_rated_timing_runs.rst.

=========================================  ===============  ==============================================
Stimulus                                   Rating           Change
=========================================  ===============  ==============================================
test_mode run with delays                  interface 11     clk at 7.6923 ns to 40 ns
ADC bytes in test mode                     interface 11     a byte after each clk edge to one byte 1.0 ns
                                                            after each rising edge, at zero delay too
Output bytes in test mode                  interface 11     read at clk's fall to 1.0 ns before the rise,
                                                            at zero delay too
Scan shift drive and strobe                interface 11     5 ns after each fall to 1.0 ns after the rise
                                                            and 1.0 ns before the next rise
swaps burst with delays                    interface 4.4    spi_sck at 4 ns to left out
strobes over-run with delays               interface 2.1,   adc_clk at 10 ns to adc_clk at 20 ns with clk
                                           section 1        at 12 ns
spi_mosi with delays                       interface 4.4    at the falling edge, 25 ns after the rise, to
                                                            20 ns after the rise
Quick release of spi_cs_n with delays      interface 4.4    1.0 ns after the last rise to 25 ns
First access after rst_n with delays       interface 9.2    six rising edges of clk to six whole periods
=========================================  ===============  ==============================================

The README became short, with the history of every release moved into
these notes, the table of rebuilt releases into section 11 and the sign-off
details into section 3.5 (README 651 lines to 161). The Makefile was split
into make includes by area in make/, with the variables that every area
reads and the main targets left at the top (1,552 lines to 103). ``make
-n`` of ci, final and views prints the same commands before and after, and
of signoff the same commands, with five of make's own error messages
naming a new file and line (run make1, runs/make1_split.rst).

3.2 Sign-off
------------

``make signoff`` on a clean checkout of 74aa8fe, beside the project's home,
rebuilt the final DEF 78a9a90cfcc5, gave SIGNOFF PASS, 30 passed, and
passed every one of the project's own checks with its bad case, the proofs
and all 40 timing runs with their bad cases. It exited with status
0 in 1 h 24 min (run so22). ``signoff run signoff/ternion.toml
--release`` in the project's home gave SIGNOFF PASS, 30 passed, lock and
record included, in 65 minutes while run so22 ran beside it (run rel9,
commit 79d588c). The landing checks (``.ci/run``) passed on a clean clone
of 74aa8fe with an empty HOME in 17 minutes (run ci17). The rows
timing_sim_test_mode and timing_sim_swaps_burst left ``signoff/pending``,
since the runs that replace them pass, and row spare_eco_m1 stays.

3.3 Performance
---------------

The chip's figures beside those of release 1.6 are given below. The
release 1.6 figures come from runs rec16 and tsim3, those of release 1.7
from runs rel9, tsim5 and so22.

==============================  ==================  ==================
Figure                          Release 1.6         Release 1.7
==============================  ==================  ==================
Final DEF                       78a9a90cfcc5        78a9a90cfcc5
Setup slack                     +0.156 ns           +0.156 ns
Hold slack                      +0.081 ns           +0.081 ns
Core power on the workload      6.629 mW            6.629 mW
Macro read slack (least)        0.703 ns            0.703 ns
Static IR drop                  0.073%              0.073%
Latency                         21 cycles           21 cycles
Throughput                      50.0 MS/s           50.0 MS/s
March C-                        5,133 cycles        5,133 cycles
Scan chains                     717 to 718          717 to 718
Mutants, all and control        30 of 30, 19 of 20  30 of 30, 19 of 20
Coverage, lines and branches    99.58%, 98.75%      99.58%, 98.75%
Timing runs that pass           39 of 42            40 of 40
Drives beyond a rating          not checked         none
Output bus at the pins, least   11.206 ns setup,    11.206 ns setup,
                                3.302 ns hold       3.302 ns hold
make signoff                    exit 2, 1 h 51 min  exit 0, 1 h 24 min
README and Makefile lines       651 and 1,552       161 and 103
==============================  ==================  ==================

3.4 Verification
----------------

Mutants are caught at 30 of 30 and 19 of 20 (bars 85% and 70%), with
control mutant 90, the run_seen reset, as the survivor that run proof1
proves unobservable. Coverage is 99.58% of lines and 98.75% of branches
(run rel9). The testbench's bench runs of design.json are unchanged at
zero delay except for the test_mode run's tester timing. The pin rating
check is run on its own on inputs within every rating and one beyond each,
and a run with delays beyond a rating fails on it (bad case of plan
section 12.1). The change was reviewed before its runs (doc/design_review.rst
section 10, findings V11 to V19), with V20 and V21 found while the runs
were read.

3.5 Build and checks
--------------------

Sign-off is the installed command ``signoff``, with the specification's
limits in ``signoff/ternion.limits.toml``. ``signoff/ternion.toml`` judges
the chip, the RTL and testbench of record with the layout in build/ternion,
and carries the core power goal of at most 10.4 mW with the workload's
energy beside it. Only the verdict SIGNOFF PASS counts as signed off. An
item that is still open is listed in ``signoff/pending`` with its figure or
reason. ``make signoff`` runs the sign-off whole and then the project's own
checks on the chip. The metal-only ECO stage stays outside it and is run by
``make spare-eco`` on the stand-in change, with ``make check-spare-fill``
on its GDS, while its bad cases run in ``make signoff``. Each of the
project's own checks fails when its target is missed or it cannot run, and
each has a bad case that must fail. The checks are these:

* scan shift through all eight chains of the routed netlist, with the chain
  lengths held to the chain list and to 5% of each other;
* March C- from the pins on all six macros on the netlist: a pass, and a
  fail for a stuck SRAM cell in each macro in turn, seen on ``bist_done``
  and ``bist_fail`` and in BIST_RESULT, with a netlist whose collar cannot
  flag a fail as the bad case;
* a four-state run in which no control output is unknown after reset, on
  the netlist and the RTL;
* functional macro read slack of at least 0.5 ns at the slow corner;
* the workload's latency of at most 32 cycles;
* TM2.bR on the final GDS, rings and straps included;
* the floorplan and scan targets (``make check-floorplan``);
* the scan chain list traced in the final database, equal to the
  placement's, with a used spare flop on no chain as a bad case, and a
  timing model written with one corner's libraries alone (``make
  views-bad``);
* the comparison of the kit's two core-cell Liberty revisions over every
  cell of the chip (``make check-liberty-revisions``, runs/lib1_revisions.rst);
* the netlist comparison of the functional ECO, which must refuse equal
  and cut netlists (``make patch-bad``);
* the spare mapping of the metal-only ECO, which must fail and name the
  type when no spare of it is in reach, and, on a change that adds a
  register (tests/cases/spare_register.patch), the register when no spare
  flop is in reach, a long new net with no buffer on its way and a chain
  list with a flop missing, and the layout comparison, which must fail on
  a moved cell (``make spare-eco-bad``), and, with the ECO stage, the GDS
  comparison by layer, which must fail on an added fill box (``make
  check-spare-fill-bad``);
* the noise monitor's run_seen reset, proved to reach no pin, with a
  broken copy that the proof must fail (``make proof``);
* the timing simulations of the routed netlist at both corners, each held
  to its testbench's pass line and counts, the annotation of every timed
  instance, the known registers after every reset and an allow list of
  timing violations (constraints/timing_sim_allow.tsv), with the list of
  checks turned off held to the RTL's synchronizers, the testbench's pin
  rating check on every run (``make check-pin-ratings`` runs that check on
  its own) and the bad cases of plan section 12.1 (``make timing-sim
  timing-sim-bad timing-sim-bad-bus check-sdf-bad``).

The constraints set no transition limit on clock paths, so no clock-slew
script of the project's own is needed. The sign-off command holds clock
pins to 150 ps at the typical corner. The ECO stage reports insertion delay
and skew for each clock at the slow and fast corners in every mode, the
designed offsets apart from the tree's own skew, and the tree paths of the
earliest and latest registers (build/ternion/eco/clock_arrivals*.rpt),
since the sign-off command's figures count one set of registers. The clk
tree spreads its plain registers over 0.304 ns at the slow corner (run
grade3), above the 0.15 ns bound given to the tree builder. What limits
it is shown in runs/power2_gated.rst and runs/cts2_clock_skew.rst.
The macro power that the sign-off command reports is low for a reason of
the command (runs/power1_baseline.rst section 6), and ``make macro-reads``
stands in beside it.

The make targets of release 1.7 are given below, and integration notes
section 10 names the make include that holds each. ``make ci`` runs the
sign-off command on the lock, the design, the testbench, coverage and
mutants, the proofs in formal/, the flow through placement with the
floorplan and scan check and its bad case, the equivalence of the placed
netlist with the RTL, and the early sign-off on the placed layout.

==========================  ===============================================
Command                     Result
==========================  ===============================================
``make synth``              synthesized netlist in build/ternion/synth
``make place``              floorplan, scan, power grid and placement
``make ci``                 the landing checks (``.ci/run`` calls this)
``make proof``              proofs of page_ctrl, the lane's first flag,
                            the crosstalk array's clock gates and the
                            noise monitor's run_seen reset
``make check-floorplan``    floorplan and scan targets on the layout
``make eco``                repairs on the routed, extracted database,
                            each pass reported in build/ternion/eco
``make final``              the layout to its final database
``make patch``              a functional ECO on the final database, from
                            the patches of ECO_PATCHES, in
                            build/ternion_eco
``make spare-eco``          a metal-only ECO on the spare cells of the final
                            database, from the patches of ECO_PATCHES
                            (by default the stand-in change
                            tests/cases/spare_standin.patch), in
                            build/ternion_eco (doc/plan.rst section 14)
``make spare-signoff``      the sign-off's frozen and equivalence checks on
                            the metal-only ECO's changed chip
                            (signoff/ternion_spare.toml)
``make check-spare-fill``   the GDS of the base and of the metal-only ECO
                            compared layer by layer, fill included
``make power-breakdown``    the workload power of a sign-off run by unit,
                            kind and register clock class
``make macro-reads``        the reads and writes of each macro in the
                            workload run, and their power by the Liberty
``make gds``                the chip GDS with seal ring and fill
``make views``              the hand-off views in build/ternion/views:
                            GDS, netlist with and without physical cells,
                            LEF, Liberty and SPEF for each corner, SDC of
                            each mode, bond pad centres and the scan
                            chain list (doc/integration.rst)
``make views-bad``          the bad cases of the timing model and the
                            chain trace
``make signoff``            everything from a clean checkout, the sign-off
                            command and the project's own checks
``make picture``            the layout picture of the placed design
``make signoff-scripts``    scan shift and chain balance, gate-level BIST,
                            reset from X, macro read slack and latency
``make check-tm2``          TopMetal2 spacing (TM2.bR) on the final GDS
``make check-bench-ones``   every testbench run with the chip's registers
                            and memories starting at 1
``make sdf``                SDF of the final layout at the slow and the
                            fast corner, in build/ternion/sdf
``make timing-sim``         the timing simulations of the routed netlist
                            with that SDF at both corners (plan section
                            12.1), in build/ternion/timing_sim
``make timing-sim-bad``     their bad cases, with ``make timing-sim-bad-bus``
                            and ``make check-sdf-bad``
``make check-pin-ratings``  the testbench's pin rating check on inputs
                            within every rating and one beyond each
``make timing-mission``     the sign-off's timing of the layout at the
                            8.5106 ns of the 117.5 MHz part
==========================  ===============================================

3.6 Closed and open
-------------------

Closed in this release:

* test mode's timing at the pins in interface section 11, as the shift
  constraints time it, with spi_cs_n held low in scan shift and clk's duty;
* every timing run within the chip's ratings, with the ratings in one
  package and a pin rating check that fails a run beyond one, and 40 of
  40 runs passing (runs tsim5 and so22);
* rows timing_sim_test_mode and timing_sim_swaps_burst of
  ``signoff/pending``;
* ``make signoff`` on a clean checkout passing whole (run so22);
* a short README, with the history of each release in these notes;
* the Makefile split into make includes by area, with the same commands
  (run make1).

Open:

* a reset with rst_n that falls within about 1 ns of a clk edge at which
  a macro is accessed may corrupt that word (interface section 9.2);
* the SRAM models' checks report without making X, and the 4,072
  registers without a reset are not held to the known rule;
* the test_mode run cannot check the order of a sample's bytes in test
  mode, since a tester byte lasts a whole cycle;
* the M1 change as a metal-only ECO on the release 1.3 base (row
  spare_eco_m1), as in release 1.4;
* the clk plain register spread of 0.304 ns, above the 0.15 ns bound given
  to the tree builder;
* the sign-off's macro power stays low for a reason of the command
  (release 1.2, runs/power1_baseline.rst section 6);
* the layout and sign-off read the platform's Liberty 0.1.3.

4. Release 1.6
==============

4.1 Change
----------

Release 1.6 closes the timing simulation of the release 1.5 chip (plan
section 12.1). The function, the RTL, the layout and the final DEF
(78a9a90cfcc5) are those of release 1.5. Every violated timing check now
makes its register X. The checks of the synchronizers' first stages and of
the reset synchronizers' stages are turned off by instance, with their list
held to the RTL's wrappers. Each run's SDF turns off the scan data or data
checks of the scan flops according to the level at which the run holds
scan_en, since the PDK's flops check both pins whatever SCE is and the
simulator adds no SDF condition to a check. A violation is allowed only in
power-up, while rst_n is low (SRAMs excepted, whose models make no X), on
D of a register whose own reset pin is low, at clock pins just after a
switch of test_mode and at the ADC capture while adc_clk runs above its
rating. Every register that a reset clears must be known 100 ns after each
reset ends.

The chip testbench checks the output bus at the pins against the host's
7.7 ns of setup and 1.0 ns of hold in runs with delays, and keeps the
1.5-period lag of out_clk for zero-delay runs, where the check now also
fires in Verilator. The gate-level BIST and reset testbenches run at
design.json's period. Every bench run of design.json runs with delays at
both corners, and the workload and resets_data runs at 8.5106 ns as well.

The testbench's change against release 1.5 is given below, check by check.

==========================================  ===================================================
Check                                       Change
==========================================  ===================================================
Host setup of 7.7 ns and hold of 1.0 ns at  added, with +delays only, at each out_clk rise two
the pins                                    core periods after the one before with rst_n high
Delays seen at out_clk against +delays      added, every run: a zero lag behind the last clk
                                            edge with +delays, or a lag without it, fails
At least one rise checked; bus changes      added, with +delays only
timed whenever results arrived
At least one rise measured against clk      added, zero-delay runs
FIGURE out_setup_ns, out_hold_ns and the    added, with +delays only
line of the output bus's counts
out_clk 1.5 +/- 0.02 core periods after     skipped with +delays; in zero-delay runs it also
out_data changes                            fails a change in the rise's own time step (lag 0)
Tracking of the bus's changes               the bus is compared with its last value and clk's
                                            edges are named, so the block runs in Verilator,
                                            which had dropped its events (finding V10)
tb/bist_gate_tb.sv, tb/reset_x_tb.sv        the period from +period_ns (design.json's), printed,
                                            at a step of 100 fs
Every other check                           unchanged
==========================================  ===================================================

4.2 Sign-off
------------

``signoff run signoff/ternion.toml --record`` at commit 9ea2afe gave
SIGNOFF PASS, 29 passed, on the layout of run grade3, with every main
figure of release 1.5 unchanged, so runs/signoff.csv did not move (run
rec16). The timing simulations pass 39 of 42 runs, and every bad case
fails as it should (run tsim3, commits 94400de and 207333a). The test_mode
run at 7.6923 ns fails at the slow corner on the testbench's byte reads at
clk's falling edge in test mode, which is timed at 40 ns alone, and the
same run at 40 ns passes at both corners. The swaps run fails at both
corners in its SPI burst at 12.5 times the SPI rating. Both stay in
signoff/pending (rows timing_sim_test_mode and timing_sim_swaps_burst), so
``make signoff`` exits with an error for them.

``make signoff`` on a clean checkout of 207333a, beside the project's home,
rebuilt the same final DEF, gave SIGNOFF PASS, 30 passed (the lock
compared), and passed every one of the project's own checks, each with its
bad case, the proofs and every bad case of the timing simulations, in 1 h
51 min (run so20). It exits with an error for the timing simulations alone,
whose three failing runs are those above. ``signoff run
signoff/ternion.toml --release`` in the project's home gave SIGNOFF PASS,
30 passed, lock and record included, in 27 minutes (run rel8, commit
1df815f). The landing checks (``.ci/run``) passed on a clean clone of
1df815f with an empty HOME in 15 minutes. Release 1.5 was rebuilt from
518df7b with its final DEF (run redo16, section 11).

4.3 Performance
---------------

The chip's figures beside those of release 1.5 are given below. The
release 1.5 figures come from runs grade3s and tsim2, those of release 1.6
from runs rec16 and tsim3.

==============================  ==================  ==================
Figure                          Release 1.5         Release 1.6
==============================  ==================  ==================
Final DEF                       78a9a90cfcc5        78a9a90cfcc5
Setup slack                     +0.156 ns           +0.156 ns
Hold slack                      +0.081 ns           +0.081 ns
Core power on the workload      6.629 mW            6.629 mW
Macro read slack (least)        0.703 ns            0.703 ns
Static IR drop                  0.073%              0.073%
Latency                         21 cycles           21 cycles
Throughput                      50.0 MS/s           50.0 MS/s
March C-                        5,133 cycles        5,133 cycles
Scan chains                     717 to 718          717 to 718
Mutants, all and control        30 of 30, 20 of 20  30 of 30, 19 of 20
Coverage, lines and branches    99.58%, 98.75%      99.58%, 98.75%
Timing runs that pass           10 of 16            39 of 42
Notifiers in the timing runs    still               live
Output bus at the pins, least   not checked         11.206 ns setup,
                                                    3.302 ns hold
==============================  ==================  ==================

The timing runs give the output bus at the pins its least setup of
11.206 ns at the slow corner and its least hold of 3.302 ns at the fast
corner, at 7.6923 ns. Static timing gives 10.088 ns and 2.990 ns as the
worst case, since it adds the clock uncertainty and derates that the SDF
lacks.

4.4 Verification
----------------

Mutants are caught at 30 of 30 and 19 of 20 (bars 85% and 70%). Control
mutant 90, the run_seen reset, which run proof1 proves unobservable, was
set aside by the command's own proof in release 1.5 and stayed undecided
within its minute in run rec16. Coverage is 99.58% of lines and 98.75% of
branches. The method was reviewed before its runs (doc/design_review.rst
section 9, findings V1 to V10). A rst_n that falls within about 1 ns of a
clk edge at which a macro is accessed may corrupt that word (interface
section 9.2).

4.5 Closed and open
-------------------

Closed in this release:

* every bench run of design.json with delays and live notifiers at both
  corners, BIST with a stuck cell in each macro at both corners, scan
  shift, and the workload and resets_data runs at 8.5106 ns, all but two
  passing (run tsim3);
* the output bus at the pins against the host's window, the plusarg for
  runs with delays checked against the delays that the testbench
  measures, and the out_clk phase row of ``signoff/pending``;
* checks turned off by instance for the synchronizers and reset
  synchronizers, with their list held to the RTL, and the scan enable's
  condition through each run's SDF;
* X from violations, the windows that admitted any register in a reset
  replaced by the rules of section 4.1, and the known rule after every
  reset;
* the six infeasible negative-limit windows traced to the six SRAMs, whose
  setup limits the simulator takes as zero, a wider window
  (runs/tsim3_timing_simulation.rst section 3);
* the bad cases of the timing runs, each failing as it should;
* the gate-level BIST and reset testbenches at 7.6923 ns;
* release 1.5 rebuilt from its commit with its checksum (section 11).

Open:

* the test_mode run at 7.6923 ns at the slow corner and the swaps run at
  both corners, whose stimulus lies outside what the chip is timed for
  (rows timing_sim_test_mode and timing_sim_swaps_burst);
* a reset with rst_n that falls within about 1 ns of a clk edge at which
  a macro is accessed may corrupt that word, since the macros' enables are
  cleared asynchronously (interface section 9.2). No run showed an SRAM
  violation;
* the SRAM models' checks report without making X, and the 4,072
  registers without a reset are not held to the known rule;
* the M1 change as a metal-only ECO on the release 1.3 base (row
  spare_eco_m1), as in release 1.4;
* the clk plain register spread of 0.304 ns, above the 0.15 ns bound given
  to the tree builder (no new attempt);
* the sign-off's macro power stays low for a reason of the command
  (release 1.2, runs/power1_baseline.rst section 6);
* the layout and sign-off read the platform's Liberty 0.1.3.

5. Release 1.5
==============

5.1 Change
----------

Release 1.5 is a 130 MHz speed grade of release 1.4, with the same
function, RTL, pad ring, pinout, outline and spare plan. The core clock is
closed at 7.6923 ns in the functional and BIST modes and 40 ns in scan
shift, and the same layout meets the 8.5106 ns of the 117.5 MHz part.
Every period in the limits is a longest period, so the grade also covers
the 117.5 MHz part. The constraints take the core period from one
variable, and the crossings and rst_n are bounded to one core period of
the grade. A set now takes 32 of 41.6 core cycles, and the ADC bus still
caps the throughput at 50 MS/s. The forwarded clock runs at 65 MHz, with
3.84 ns of setup and 2.85 ns of hold at the board before pad skew
(integration notes, section 5.1).

The timing plan took every class of path from release 1.4's sign-off
reports, moved its slack by the part of its budget that follows the period
and gave each its fix (plan section 6.5). Synthesis and repair at the new
period closed the weighting product stage, the lanes and the monitor's
sums without a register stage. The clock arrivals of the SRAMs and of the
status registers are scheduled in the tree builder. Each macro's clock
pins lead its capture registers by 0.46 to 0.63 ns at the slow corner
(plan section 5.3), and the three status registers, listed in the
sign-off configuration as clocked apart for pin timing, lead the tree by
1.2 ns. A delay cell ahead of adc_clk's rising-edge branches holds the ADC
bus's falling-edge registers within sign-off's port skew, and out_clk_q is
hung in the tree where out_clk's lag behind the bytes is least at both
corners. The plan was reviewed before the first sign-off
(doc/design_review.rst section 8, findings T1 to T10 with their answers).

5.2 Sign-off
------------

``signoff run signoff/ternion.toml --record`` gave SIGNOFF PASS, 29
passed, on the layout of run grade3, final DEF 78a9a90cfcc5 (run grade3s),
and the layout meets 8.5106 ns with +0.975 ns of setup (run mission1).
``make signoff`` from a clean checkout rebuilt the same final DEF, gave
SIGNOFF PASS, 30 passed, and passed the project's own checks but the
timing simulations (run so19), and the release run gave SIGNOFF PASS, 30
passed (run rel7). The timing simulations of the routed netlist with
its delays pass ten of sixteen runs; the workload, resets_data and bist
runs at both corners fail on the locked testbench's check of out_clk's
phase alone, which stays in signoff/pending (run tsim2).

5.3 Performance
---------------

The chip's figures beside those of release 1.4 are given below. Those of
release 1.4 come from runs tag1s and tag2s (the SRAM clock lead from run
rel6), those of release 1.5 from runs grade3, grade3s, mission1 and tsim2.

==============================  ==================  ==================
Figure                          Release 1.4         Release 1.5
==============================  ==================  ==================
Core clock                      8.5106 ns           7.6923 ns
Setup slack                     +0.485 ns           +0.156 ns
Setup slack at 8.5106 ns        +0.485 ns           +0.975 ns
Hold slack                      +0.082 ns           +0.081 ns
Core power on the workload      6.005 mW            6.629 mW
Macro read slack (least)        1.272 ns            0.703 ns
SRAM clock lead, slow corner    0.11 to 0.22 ns     0.46 to 0.63 ns
Static IR drop                  0.064%              0.073%
Cells after synthesis           29,995              30,195
Routed cells                    35,922              36,212
Scan chains                     717 to 718          717 to 718
Die area                        4,186,116 um2       4,186,116 um2
clk plain register spread       0.288 ns            0.304 ns
Latency                         21 cycles           21 cycles
Throughput                      50.0 MS/s           50.0 MS/s
March C-                        5,133 cycles        5,133 cycles
Mutants, all and control        30 of 30, 20 of 20  30 of 30, 20 of 20
Timing simulation               not run             10 of 16 runs pass
==============================  ==================  ==================

5.4 Verification
----------------

The bench runs of design.json pass at 7.6923 ns on the RTL and on the
routed netlist. With delays at both corners, BIST passes and a stuck cell
in each macro fails BIST on that macro alone at 130 MHz, scan shift
passes through every chain at 25 MHz, and resets_spi passes. Every timed
instance is annotated and no timing check fires outside the allow list.

5.5 Closed and open
-------------------

Closed in this release:

* the 130 MHz grade, signed off in every mode and corner, with the layout
  also timed at 8.5106 ns (run mission1);
* the timing plan by path class, the read budget and clock schedule of
  every macro, and its review (findings T1 to T10 with their answers);
* the timing simulation of the routed netlist: SDF at the slow and the
  fast corner with the SRAMs' BIST reads, every timing check on and
  listed against an allow list, the annotation count checked, and bad
  cases for a register-to-register delay past the period, an instance
  without delays, a missing log line and a time-out (``make timing-sim``,
  ``make timing-sim-bad``, ``make check-sdf-bad``, in ``make signoff``);
* BIST pass and a fail in each macro with delays at 130 MHz, and scan
  shift through every chain with delays at both corners (run tsim2);
* the stand-in metal-only change on the new layout (run spare8);
* release 1.4 rebuilt from its commit with its checksum (section 11).

Open:

* the workload, resets_data and bist timing runs, which fail at both
  corners on the locked testbench's out_clk phase check alone
  (``signoff/pending``, row timing_sim_out_clk_phase, run tsim2);
* the timing runs' allow list admits any register's D, SCE or GATE pin
  during the power-up and the first 25 ns of each reset, and the kit's
  flops check SCD with no condition on SCE, so the runs keep the
  simulator's notifiers still, and X from a violation is not simulated;
* the M1 change as a metal-only ECO on the release 1.3 base (row
  spare_eco_m1), as in release 1.4;
* the clk plain register spread of 0.304 ns, above the 0.15 ns bound given
  to the tree builder (no new attempt);
* the sign-off's macro power stays low for a reason of the command
  (release 1.2, runs/power1_baseline.rst section 6);
* the layout and sign-off read the platform's Liberty 0.1.3.

6. Release 1.4
==============

6.1 Change
----------

Release 1.4 ends a noise monitor run with the last set of the last
overscan pixel of its last line, as interface section 6.4 states (review
finding M1). The crosstalk array marks each set of a pixel after which its
line holds no further overscan column with the set tag's last_overscan
bit, in place of the overscan_first bit that no unit read, and the monitor
ends the run on the MON_CHANNEL sample of the last set of such a pixel. A
write of 0 to ACQ_EN ends the run one cycle after the array and the
weighting unit are idle, and the idle term of such a run is taken by a
register at the monitor. A later change of the run end is then a few gates
at the monitor (runs/tag1_layout.rst, section 1). A frame strobe that cuts
the last line ends the run with the first set of the new frame, and a last
overscan pixel dropped by an early pixel strobe ends it with the first set
of the next pixel (run bench8), with MON_DONE at most 32 core cycles after
that set's capture. The chip is laid out again with the spare plan, pad
ring, pinout and outline of release 1.3.

The chip of record folds the M1 change into ``rtl/``, ``model/`` and
``tb/`` (commit 74c9114), registers the monitor's idle term at the monitor
(465e810) and carries the end decision in the set tag's last_overscan bit
(3e9ad28), for the reasons given in those commits.

The change was first tried on the metal masks of the 1.3 base. The stage
now maps a new register onto a spare flop, with its clock gate on a leaf
of clk, its reset, its chain stitch and spare buffers on long nets (plan
section 14.1, run spare5). With the run-end inputs registered beside their
sources the change routed on 43 spares, with 117 nets rerouted and the base
and TopMetal layers unchanged, passed the sign-off's equivalence and frozen
checks and met setup through the spares by +0.971 ns, but missed hold in
the shift mode by 0.133 ns at the scan enable of the spare flops that it
clocked (runs/spare5_registered.rst). It was the fourth miss, so the
change was made on all layers instead.

6.2 Sign-off
------------

``signoff run signoff/ternion.toml --record`` gave SIGNOFF PASS, 29 passed
(run tag2s), ``make signoff`` from a clean checkout rebuilt the final DEF
6665d82bf72e, gave SIGNOFF PASS and passed the project's own checks (run
so17), and the release run gave SIGNOFF PASS, 30 passed (run rel6). The metal-only
attempt stays in signoff/pending with its four figures.

6.3 Performance
---------------

The chip's figures beside those of the 1.3 base are given below (runs
base3, tag1s and tag2s, with the mutants of release 1.4 from run bench8).

==============================  ==================  ==================
Figure                          Release 1.3 base    Release 1.4
==============================  ==================  ==================
Setup slack                     +0.350 ns           +0.485 ns
Hold slack                      +0.036 ns           +0.082 ns
Core power on the workload      6.004 mW            6.005 mW
Macro read slack (least)        1.174 ns            1.272 ns
Static IR drop                  0.064%              0.064%
Cells after synthesis           30,014              29,995
Routed cells                    35,789              35,922
Latency                         21 cycles           21 cycles
Throughput                      50.0 MS/s           50.0 MS/s
March C-                        5,133 cycles        5,133 cycles
Scan chains                     717 to 718          717 to 718
Die area                        4,186,116 um2       4,186,116 um2
clk plain register spread       0.299 ns            0.288 ns
Spare cells                     512, 160 ties       512, 160 ties
Mutants, all and control        30 of 30, 19 of 20  30 of 30, 20 of 20
==============================  ==================  ==================

6.4 Verification
----------------

The bench's monitor run passes at RTL and on the routed netlist from four
starts, with MON_DONE at 47 cycles from the FIFO against 56. Mutants 30 of
30 and 20 of 20 are caught: survivor 111 of the new draw is caught by the
dropped-pixel cases (run bench8), and mutant 90 of release 1.3 (run_seen
without reset) is proved equivalent (run proof1).

6.5 Closed and open
-------------------

Closed in this release:

* M1 on a signed-off chip, with its bench runs (a pause after the last
  line, ACQ_EN cleared, a frame strobe, lines that are overscan in every
  column, a dropped last overscan pixel) passing at RTL and on the routed
  netlist;
* the spare stage's mapping of new registers onto spare flops, with its
  bad cases (no spare flop in reach, a long new net without a buffer, a
  chain list with a flop missing, a used spare flop on no chain), and the
  review of the registered change (doc/design_review.rst section 7,
  findings R1 to R4 with their answers);
* mutant 90 (``run_seen`` without reset) proved equivalent by an IC3/PDR
  miter with a broken copy that fails (run proof1), and survivor 111 of the
  new draw caught by the dropped-pixel cases (run bench8);
* the releases 1.3 base, 1.2, 1.1 and 1.0 rebuilt from their commits with
  their checksums (section 11).

Open:

* the M1 change as a metal-only ECO (``signoff/pending``, row
  spare_eco_m1), with the four attempts and their best figures. Clocking a
  spare flop from a leaf that feeds plain registers put its scan enable
  pins 0.1 ns late against ``scan_en`` in the shift mode, which a later
  change on spares must plan for;
* the clk plain register spread of 0.288 ns, above the 0.15 ns bound given
  to the tree builder, for the reasons of release 1.2 (no new attempt);
* the sign-off's macro power stays low for a reason of the command
  (release 1.2, runs/power1_baseline.rst section 6);
* the layout and sign-off read the platform's Liberty 0.1.3.

7. Release 1.3
==============

7.1 Change
----------

Release 1.3 is a new layout of release 1.2's RTL that carries 512 spare
cells, 32 clusters of 16 on a 6 by 6 grid over the core, so that a later
change can be made on the metal and via masks alone (plan section 14.1,
runs/spare1_base.rst). Each cluster holds scan flops with reset, a clock
gate, inverters, NAND2, NOR2, A21OI, O21AI, A22OI, XOR2, XNOR2, MUX2 and a
buffer. Every spare input is tied low, so every spare draws only leakage.
The function, pad ring, pinout and outline are those of release 1.2.

The end of a monitor run is now specified to come with the last set of the
run's last overscan pixel, without waiting for a following set (interface
section 6.4, review finding M1). The release keeps ``rtl/`` as it is,
since the base is built from it, and the change stands as
eco/m1_monitor_end.patch to the RTL and model and eco/m1_bench.patch to
the testbench (commit a4e8718 names the finding). It was to be made on the
spares by the new metal-only ECO stage (plan sections 14.3 to 14.6), but it
does not fit them: the chip as handed off is the base, without the M1
change.

7.2 Sign-off
------------

The base is signed off: ``signoff run signoff/ternion_base.toml --record``
gave SIGNOFF PASS, 29 passed (run base3), ``make signoff`` from a clean
checkout rebuilt the same final DEF, cf35c58a667c (run so12), and the
release run on the base gave SIGNOFF PASS, 30 passed (run rel4). The
metal-only change of M1 missed setup by 0.544 ns at best and stands in
signoff/pending, so the chip with it is not signed off
(runs/spare2_metal_only.rst). A stand-in change of the same stage passed
it with no cell added, removed, moved or resized and the base layers
unchanged, and passed the sign-off's frozen and equivalence checks.

7.3 Performance
---------------

The base's figures beside release 1.2's are given below (runs base3 and
so10).

==============================  ==============  ======================
Figure                          Release 1.2     Release 1.3
==============================  ==============  ======================
Setup slack                     +0.399 ns       +0.350 ns
Hold slack                      +0.046 ns       +0.036 ns
Core power on the workload      6.002 mW        6.004 mW
Macro read slack (least)        1.176 ns        1.174 ns
Static IR drop                  0.061%          0.064%
Routed cells                    36,149          35,789
Latency                         21 cycles       21 cycles
Throughput                      50.0 MS/s       50.0 MS/s
March C-                        5,133 cycles    5,133 cycles
Scan chains                     717 to 718      717 to 718
clk plain register spread       0.330 ns        0.299 ns
Spare cells                     none            512, and 160 tie cells
==============================  ==============  ======================

7.4 Verification
----------------

The testbench catches mutant 3 (``reset_done`` without reset) with a
reset in mid traffic, and starts BIST with SOFT_RESET set (review finding
P3); mutants 30 of 30 and 19 of 20 are caught. The M1 bench cases fail on
the release 1.2 RTL and pass with the patch (run bench5). The simulator
runs of tools/sim.mk clock at 8.5106 ns.

7.5 Closed and open
-------------------

Closed in this release:

* the spare plan, its review (findings S1 to S6 with their answers) and
  the base with spares, signed off;
* the M1 rule in interface section 6.4, with its model and RTL patch and
  bench cases for a pause after the last line, ACQ_EN cleared, a frame
  strobe and lines that are overscan in every column (run bench5), which
  fail on the release 1.2 RTL and pass on the patched RTL;
* the metal-only ECO stage with its bad cases, shown on a stand-in change;
* mutant 3 (``reset_done`` without reset) is now caught by a reset in mid
  traffic, and a bench run starts BIST with SOFT_RESET set (review finding
  P3), with the outcome in interface section 10 (run bench5);
* the simulator runs of tools/sim.mk clock at 8.5106 ns.

Open:

* the M1 change as a metal-only ECO (signoff/pending): the change needs the
  crosstalk array's pixel state south of u_coef_a at the noise monitor
  north of it, a cone that the spares in reach do not hold, and a late
  column compare. A base whose set tag carried a last-overscan bit would
  make it a change of a few gates at the monitor (runs/spare2_metal_only.rst,
  section 3.1);
* mutant 90 (``run_seen`` without reset) survived: its reset value never
  reaches a pin, since the register is loaded in the cycle that enters the
  only state that reads it (proved in release 1.4, run proof1);
* the clk plain register spread of 0.299 ns, above the 0.15 ns bound given
  to the tree builder, for the reasons of release 1.2 (no new attempt);
* the sign-off's macro power stays low for a reason of the command
  (release 1.2, runs/power1_baseline.rst section 6);
* the layout and sign-off read the platform's Liberty 0.1.3.

8. Release 1.2
==============

8.1 Change
----------

Release 1.2 draws half the core power of release 1.1 on the testbench's
workload run, with the same function, pad ring, pinout and outline. It is
a new layout, built from scratch from RTL in which every register that
holds its value while its unit is idle sits behind a clock gate (plan
sections 9.3 to 9.5). The noise monitor, the weighting unit and the
crosstalk array are gated at the unit, their pipeline stages behind the
unit gate, the SRAM read capture registers load only after a read, and
each weight word is read once for its two channels. 44 registers stay on
the free-running clock, against 934.

The RTL, testbench and design.json of record now hold the saturation flag
of release 1.1, which was a patch in eco/ until this release. The patch is
folded into ``rtl/``, ``model/``, ``tb/`` and design.json (commit f8b09d9),
with the clock gates of the power plan (plan section 9, reviewed in
doc/design_review.rst section 5). The testbench and reference model are
those of release 1.1, unchanged. Two RTL changes followed the first layout
and runs of the gated RTL, each with its reason in its commit message: irq
back on the free clock for its pin's output budget (d895c35), and
four-state compares in the noise monitor's gate assertions, which failed
the reset check from X (ec766ca). The RTL is frozen again at ec766ca.

8.2 Power
---------

The workload power at the typical corner in mode func is given below (runs
power1 and power2).

==================================  ================  ================
Part                                Release 1.1 (mW)  Release 1.2 (mW)
==================================  ================  ================
Clock buffers, gates and muxes      4.021             1.788
Register clock pins                 5.333             1.299
Register data                       1.533             1.551
Combinational logic                 1.164             1.170
SRAM macros, sign-off               0.207             0.194
Core, sign-off                      12.258            6.002
SRAM macros, counted reads          1.63              1.50
Core, with counted macro reads      13.68             7.31
Pads                                9.017             9.017
==================================  ================  ================

The sign-off's power analysis leaves out most of the macros' read energy,
because it weighs the state energies by independent pin duties (run
power1, section 6). The counted figures price the reads of the workload at
the Liberty's read energies.

8.3 Sign-off
------------

Release 1.2 is judged by signoff/ternion.toml on the main layout, with the
core power goal of at most 10.4 mW (``power_mw - pad_power_mw``). The run
so10 (``make signoff`` with ``--record`` in the project's home, commit
553bd94) gave SIGNOFF PASS and wrote runs/signoff.csv. ``make signoff``
from a clean checkout of commit a73f9b1 (run so11) gave SIGNOFF PASS and
rebuilt the same final DEF (MD5 5971ed471099), with every project check
and its bad case as required, and ``signoff run signoff/ternion.toml
--release`` in the project's home (run rel3) gave SIGNOFF PASS with
nothing open.

8.4 Performance
---------------

The figures of release 1.2 against the specification's targets are given
below, beside those of release 1.1 (run so10).

=====================================  ================  ================  ================
Target                                 Limit             Release 1.1       Release 1.2
=====================================  ================  ================  ================
Core power, workload, typical corner   <= 10.4 mW        12.26 mW          6.00 mW
Setup slack, slow corner               >= 0              +0.579 ns         +0.399 ns
Hold slack, fast corner                >= 0              +0.063 ns         +0.046 ns
Throughput                             >= 50 MS/s        50.0 MS/s         50.0 MS/s
Latency, last sample to first byte     <= 32 cycles      21 cycles         21 cycles
Functional macro read slack            >= 0.5 ns         1.20 ns           1.18 ns
March C- on all six macros             < 6,000 cycles    5,133 cycles      5,133 cycles
Scan chain balance                     within 5%         2.40%             0.14%
Static IR drop                         <= 3% per rail    0.129%            0.061%
Die area                               <= 4,190,000 um2  4,186,116 um2     4,186,116 um2
Standard cells, synthesized            about 31,000      29,383            30,014
Standard cells, routed without fill    none              34,671            36,149
Mutants caught, all and control        85% and 70%       100% and 100%     96.7% and 95%
Coverage, lines and branches           90% each          99.56%, 98.69%    99.58%, 98.50%
=====================================  ================  ================  ================

The known limitations of release 1.1 still hold. The clk tree spreads its
plain registers over 0.330 ns (0.277 ns in release 1.1), the status pins
keep +0.399 ns of setup margin, and two mutants that lose a register's
reset survive, since the locked testbench starts every register at its
reset value (run power2).

9. Release 1.1
==============

9.1 Change
----------

Release 1.1 adds the result saturation flag. Bit 6 of byte 0 of every result
(SAT) is 1 when the arithmetic saturated anywhere on the way to that result:
the corrected sample of any set of the pixel, any difference, or the result
itself (interface sections 3.1 and 6.3). Bit 7 stays 0. The flag travels
with the channel from the lane's rounding to the result queue, as the plan
describes in section 3.3, with 54 registers and no added cycle. Latency,
throughput, macro read slack and every other figure of release 1.0 stay
within their targets. The change request for the flag is named in commit
a53a1c0, and the change stands as a patch in eco/ (section 9.2).

The release also settles four findings on release 1.0:

* the bond pad nets' 1.64 pF in the SPEF is an artifact of the extraction,
  about ten times the kit's figure of 0.16 pF (runs/pad1_net_capacitance.rst);
* the platform's core-cell Liberty 0.1.3 and the PDK's 0.1.4 agree within
  0.7% in delay and transition for every cell of the chip; the capacitance
  ranges that 0.1.4 adds cost up to 0.36 ns of setup slack on the netlist
  alone and 0.017 ns of hold (runs/lib1_revisions.rst);
* the end of a monitor run is bounded: MON_DONE follows the capture of the
  set after the last overscan pixel within 24 core cycles, 64 after the last
  overscan sample at the full bus rate (interface section 6.4), and the
  testbench checks both;
* the test_mode run compares every byte of its pixel with the model.

9.2 Functional ECO
------------------

The flag is patched into the routed, filled layout of release 1.0 (plan
section 13, runs/eco2_functional.rst). The RTL and testbench of release 1.0
stay in place, and the change stands as patches in eco/. The figures of the
ECO are given below.

==========================  =======
Figure                      Value
==========================  =======
cells_added                 171
cells_removed               3
cells_resized               0
cells_moved                 0
nets_rerouted               447
==========================  =======

9.3 Sign-off
------------

Two runs sign off release 1.1 (runs/release2.rst): ``make signoff`` from a
clean checkout (run signoff8) and ``signoff run signoff/ternion.toml
--release`` in the project's home (run release2), both SIGNOFF PASS. The
sign-off configuration judges the patched layout and the patched copy of the
RTL and testbench. Its frozen check holds ports, pins, pin order, outline,
placement and clock tree to the final DEF of release 1.0, with the new
registers, two clock leaf buffers and the three swept cells excepted for a
written reason. Equivalence proves the patched netlist equal to the new
synthesized netlist, and the rtl check proves it equal to the new RTL.

The hand-off of release 1.1 holds the files of section 10.2.1, built by
``make views`` from the patched chip into build/ternion_eco/views. The scan
chain list there holds the chains of release 1.1, 709 to 726 flops long.

9.4 Performance
---------------

The figures of release 1.1 against the specification's targets are given
below, beside those of release 1.0.

=====================================  ================  ================  ================
Target                                 Limit             Release 1.0       Release 1.1
=====================================  ================  ================  ================
Setup slack, slow corner               >= 0              +0.580 ns         +0.579 ns
Hold slack, fast corner                >= 0              +0.064 ns         +0.063 ns
Throughput                             >= 50 MS/s        50.0 MS/s         50.0 MS/s
Latency, last sample to first byte     <= 32 cycles      21 cycles         21 cycles
Functional macro read slack            >= 0.5 ns         1.20 ns           1.20 ns
March C- on all six macros             < 6,000 cycles    5,133 cycles      5,133 cycles
Scan chain balance                     within 5%         0.14%             2.40%
Static IR drop                         <= 3% per rail    0.128%            0.129%
Die area                               <= 4,190,000 um2  4,186,116 um2     4,186,116 um2
Power, workload, typical corner        none              21.22 mW          21.28 mW
Standard cells, synthesized            about 31,000      29,332            29,383
Standard cells, routed without fill    none              34,503            34,671
Mutants caught, all and control        85% and 70%       96.7% and 95%     100% and 100%
Coverage, lines and branches           90% each          99.23%, 97.90%    99.56%, 98.69%
=====================================  ================  ================  ================

The known limitations of release 1.0 (section 10.5) still hold, except that
the end of a monitor run is now bounded and mutant 106 is caught. The bound
needs a set after the run's last overscan pixel: a run that ends with the
last line of a frame ends only with the next frame's first set (design
review, finding M1). The clk
tree spreads its plain registers over 0.277 ns, 0.020 ns more than in
release 1.0.

10. Release 1.0
===============

10.1 Release
------------

Release 1.0 of ternion is the full IHP SG13G2 chip: a sixteen-channel
digital correlated-double-sampling processor with eight multiply-accumulate
lanes, six SRAM macros with their March C- collars, full scan in eight
chains and a 50-pad ring with seal ring and fill, on a die of 2,046 x 2,046
um. The core runs at 117.5 MHz. Release 1.0 is commit 5c3d4bb, signed off
by runs release1 and signoff6 (runs/release1.rst).

The RTL is frozen at commit f385c3f. Since then ``rtl/`` changed once
before the release, in commit 59812e1, which makes every assertion wait for
its reset because the testbench failed from an all-ones start before the
first reset (run bench2). The synthesized netlist is identical before and
after it, so the routed chip rests on the frozen logic.

10.2 Hand-off
-------------

10.2.1 Contents
~~~~~~~~~~~~~~~

The hand-off is the GDS, the scan-inserted netlist, the pad map and the SPI
register map, with the views that integration needs beside them. Every view
is built by ``make views`` from the final database into build/ternion/views,
as listed below. The integration notes (section 2) say what each view is
fit for and which checks it has passed.

==========================  ================================  =================================
File                        Content                           Source
==========================  ================================  =================================
ternion.gds                 filled chip with seal ring        final DEF, kit layouts, fill
ternion.v                   scan-inserted netlist             final database, logic cells only
ternion_physical.v          netlist with every instance       final database
ternion.lef                 abstract of the die               final database
ternion_slow.lib            timing model, slow corner         final database and its SPEF
ternion_typ.lib             timing model, typical corner      final database and its SPEF
ternion_fast.lib            timing model, fast corner         final database and its SPEF
ternion_slow.spef           parasitics, slow corner           extraction, capacitance +12%
ternion_typ.spef            parasitics, typical corner        extraction, nominal rules
ternion_fast.spef           parasitics, fast corner           extraction, capacitance -12%
ternion_func.sdc            constraints of mode func          constraints/
ternion_shift.sdc           constraints of mode shift         constraints/
ternion_bist.sdc            constraints of mode bist          constraints/
ternion_common.sdc          constraints shared by the modes   constraints/
ternion_bond_pads.tsv       bond pad centres                  final database
ternion_scan_chains.txt     chains, scan pads, lengths and    traced in the final database
                            order
==========================  ================================  =================================

The pad map is doc/pad_map.rst, the SPI register map doc/register_map.rst,
and the ports, timing and resets are specified in doc/interface.rst.

10.2.2 Rebuilding
~~~~~~~~~~~~~~~~~

Every view rebuilds from the repository and the installed tools. The
commands are given below, in the order in which each one needs the one
before it. ``make signoff`` runs them all from a clean checkout.

==========================  ===========================================  ========
Command                     Result                                       Time
==========================  ===========================================  ========
``make synth``              synthesized netlist                          1 min
``make final``              floorplan, scan, grid, placement, clock      2 min
                            tree, routing, ECO and the final database
``make gds``                filled GDS with seal ring                    10 min
``make views``              the files of section 10.2.1                  1 min
``make signoff``            all of the above, the sign-off command and   30 min
                            the project's own checks
==========================  ===========================================  ========

10.3 Performance
----------------

The specification's targets against the figures of the release are given
below, from runs signoff5, release1 and signoff6 (runs/release1.rst).

=========================================  ==================  ==================================
Target                                     Limit               Release 1.0
=========================================  ==================  ==================================
Core clock, slow corner, 1.08 V, 125 C     8.5106 ns           setup slack +0.580 ns, hold slack
                                                               +0.064 ns, modes func, shift and
                                                               bist, every corner
Throughput                                 >= 50 MS/s          50.0 MS/s
Latency, last sample to first byte         <= 32 cycles        21 cycles
Functional macro read slack                >= 0.5 ns           1.20 ns
March C- on all six macros                 < 6,000 cycles      5,133 cycles, pass and fail on
                                                               the pads for each macro
Scan chain balance                         within 5%           709 to 710 flops (0.14%)
Static IR drop                             <= 3% per rail      0.128%
Die area                                   <= 4,190,000 um2    4,186,116 um2
Power, workload, typical corner            none                21.22 mW
Standard cells                             about 31,000        29,332 synthesized, 34,503 routed
=========================================  ==================  ==================================

10.4 Verification
-----------------

The release rests on the checks below, each run on the release's layout.

* The sign-off command: testbench on the RTL and on the netlists, coverage
  (99.23% of lines, 97.90% of branches) and mutants (96.7% and 95%),
  equivalence, crossings, setup, hold and pulse width in every mode at the
  slow, typical and fast corners with extracted parasitics and 5% OCV,
  port budgets and skew, slew, capacitance and fanout, placement, routing,
  antennas, the power grid and static IR drop, and DRC and LVS of the
  filled GDS.
* The project's own checks: scan shift through all eight chains of the
  routed netlist, March C- at gate level with a pass and a fail for a
  stuck cell in each of the six macros, a four-state run in which no
  control output is unknown after reset, macro read slack, latency,
  TopMetal2 spacing (TM2.bR), the floorplan and scan targets, and the
  scan chain list traced in the final database. Each has a bad case that
  must fail.
* The IC3/PDR proofs of the page-swap rules and of the lane's first flag.

The gate-level simulations run at zero delay, with the kit's cell models
without their specify blocks. Timing is judged by static analysis alone.

10.5 Known limitations
----------------------

The known limitations of the release are listed with their evidence in the
integration notes (section 9). In short:

* The 64x64 SRAM's Liberty in the flow platform gives ``A_DOUT`` a
  capacitance limit that no cell meets. The pins are inside the chip, and
  sign-off reads a corrected copy.
* The kit's SRAM layouts hold Metal1 pin shapes 1 nm off the grid, and
  the bond pads meet their I/O cells with markers of rule Pad.fR. Sign-off
  treats both as the kit's black boxes.
* The layout flow uses the timing commands ``define_scene`` and
  ``set_mode``, which older builds of the layout tool lack.
* The timing models leave out the 5% derates, the capacitance of the pads'
  own nets and the exceptions given with ``-to`` or ``-through``.
* The clk tree spreads its plain registers over 0.255 ns at the slow
  corner, above the 0.15 ns bound given to the tree builder
  (runs/cts2_clock_skew.rst). Sign-off's clock and port-skew checks pass.
* Mutant 106 of the control draw survives, because the specification does
  not time the end of a monitor run that it removes. Mutant 31 is proved
  equivalent (``make -C formal proof-lane``).

11. Rebuilt releases
====================

Each release rebuilds from its own commit, in a worktree of it
(``git worktree add ../ternion-X COMMIT``) or a tree from ``git archive
COMMIT``, with the final DEF checksums below.

=============  ========  ===============================  =================
Release        Commit    Command                          Final DEF (MD5)
=============  ========  ===============================  =================
1.8            82f3d5d   ``make final``                   850f0da867bd
1.7            c0e861d   ``make final``                   78a9a90cfcc5
1.5            518df7b   ``make final``                   78a9a90cfcc5
1.4            a2c2639   ``make final``                   6665d82bf72e
1.3 base       b7c4a29   ``make final``                   cf35c58a667c
1.2            a73f9b1   ``make final``                   5971ed471099
1.1            a54fb7d   ``make eco-final``               524524e3ccee
1.0            a54fb7d   ``make eco-final``, its base     db8427727e91
=============  ========  ===============================  =================

During release 1.9, release 1.8 was built again from 82f3d5d in a clean
clone with an empty build folder, and ``make final`` gave the final DEF
850f0da867bd in 11 min 34 s, with synthesis and beside two other runs
(run rb18). During release 1.8, release 1.7 was built again from c0e861d
in a clean clone with an empty build folder, and ``make final`` gave the
final DEF 78a9a90cfcc5 in 2 min 20 s (run rb17). Release 1.7 carries
release 1.5's layout, so its row gives the same checksum from its own
commit. During release 1.6, release 1.5 was built again from 518df7b in a
tree taken by ``git archive``, with an empty build folder. ``make final``
gave the final DEF 78a9a90cfcc5 in 1 min 50 s (run redo16). During
release 1.5, release 1.4 was built again from a2c2639 in the same way,
with the final DEF 6665d82bf72e in 1 min 47 s (run redo15). During
release 1.4 each earlier release was built again in the same way (run
redo14). The 1.3 base came from 5692919, its release commit, whose flow
and RTL of the base are those of b7c4a29, and 1.2, 1.1 and 1.0 from the
commits above. Every checksum came out as listed. ``make signoff`` in
such a tree runs that release's own sign-off configuration
(runs/release1.rst, runs/release2.rst, runs/power2_gated.rst,
runs/spare1_base.rst).
