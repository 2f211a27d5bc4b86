.. ============================================================================
.. tsim5_rated_timing_runs.rst : timing runs within the ratings, release 1.7
.. ============================================================================

=====================================================
tsim5: every timing run within the chip's ratings
=====================================================

The routed netlist of release 1.5 (final DEF 78a9a90cfcc5) was simulated
with the delays of its final parasitics at the slow and the fast corner,
as in run tsim3, with the testbench changed so that every run with delays
drives each input within its rating and samples each output inside its
window (plan section 12.1, interface sections 1, 2.1, 4.4, 9.2 and 11).
Three runs decided the change. Run tsim4 ran ``make -k timing-sim`` at
commit 6464941 in the project's home, before the review of the change.
Run tsim5 ran ``make -k timing-sim timing-sim-bad timing-sim-bad-bus
check-sdf-bad`` at 79d588c, after the review's fixes (doc/design_review.rst
section 10). Run so22 ran the same line inside ``make signoff`` on a clean
checkout of 74aa8fe (section 4). Eight runs of one thread went at a time.

Run tsim4 passed 40 of 40 runs. Run tsim5 passed 39, and slow_strobes
failed on one setup violation on GATE of a clock gate of the input FIFO
(section 2). With a row for it in the allow list the same run passes when
judged again, and again when run at c54fa3b, so 40 of 40 pass.

1. Changed stimuli
==================

Each stimulus that changed is given below with the interface section that
rates it and the result of its runs in release 1.6 (run tsim3) and in
release 1.7 (runs tsim5 and so22). The runs are named by their test and
give both corners.

+--------------------------------+------------------+----------------------------------+----------------------------------+
| Stimulus and its change        | Rating           | Release 1.6 (run tsim3)          | Release 1.7 (runs tsim5, so22)   |
+================================+==================+==================================+==================================+
| test_mode with delays at       | section 11, clk  | test_mode: FAIL at slow (25 byte | test_mode at 40 ns: PASS at      |
| 7.6923 ns, now at its rated 40 | 40 ns            | checks), PASS at fast;           | both; at 7.6923 ns it is the bad |
| ns                             |                  | test_mode_40ns: PASS at both     | case of the rating check and     |
|                                |                  |                                  | fails on it                      |
+--------------------------------+------------------+----------------------------------+----------------------------------+
| ADC bytes in test mode: one a  | section 11,      | PASS at both (test_mode_40ns)    | PASS at both, and at zero delay  |
| cycle 1.0 ns after the rising  | inputs 0 to 10   |                                  | in the bench runs of design.json |
| edge, for a byte after each    | ns after the     |                                  |                                  |
| edge                           | rise             |                                  |                                  |
+--------------------------------+------------------+----------------------------------+----------------------------------+
| Output bytes in test mode:     | section 11,      | PASS at both (test_mode_40ns)    | PASS at both, and at zero delay  |
| strobed 1.0 ns before the      | outputs valid 10 |                                  |                                  |
| rise, for a read at clk's fall | ns before the    |                                  |                                  |
|                                | rise             |                                  |                                  |
+--------------------------------+------------------+----------------------------------+----------------------------------+
| Scan shift: drive 1.0 ns after | section 11       | PASS at both                     | PASS at both, 6,644 pin checks a |
| the rise and strobe 1.0 ns     |                  |                                  | run                              |
| before the next, for both 5 ns |                  |                                  |                                  |
| after the fall                 |                  |                                  |                                  |
+--------------------------------+------------------+----------------------------------+----------------------------------+
| swaps burst at 4 ns: left out  | section 4.4,     | FAIL at both (slow: FLAGS 0000   | PASS at both (278.9 s and 265.4  |
| with delays, its pixels and    | spi_sck 50 ns    | for 0018; fast: X from the       | s in run so22)                   |
| swap kept                      |                  | burst, 9 checks, 51 min)         |                                  |
+--------------------------------+------------------+----------------------------------+----------------------------------+
| strobes over-run at adc_clk 10 | sections 2.1 and | PASS at both with allow-list row | PASS at both with that row gone  |
| ns: adc_clk at 20 ns and clk   | 1, adc_clk 20    | 19 (15 entries, 65 violations)   | (slow with the row of section 2) |
| at 12 ns with delays           | ns, clk 7.6923   |                                  |                                  |
|                                | ns               |                                  |                                  |
+--------------------------------+------------------+----------------------------------+----------------------------------+
| spi_mosi 20 ns after the rise  | section 4.4, 20  | PASS at both (every run)         | PASS at both (every run)         |
| with delays, for 25 ns (the    | ns at most       |                                  |                                  |
| falling edge)                  |                  |                                  |                                  |
+--------------------------------+------------------+----------------------------------+----------------------------------+
| Quick release: spi_cs_n 25 ns  | section 4.4, 25  | PASS at both (spi)               | PASS at both (spi)               |
| after the last rise with       | ns at least      |                                  |                                  |
| delays, for 1.0 ns             |                  |                                  |                                  |
+--------------------------------+------------------+----------------------------------+----------------------------------+
| First access after rst_n: six  | section 9.2, six | PASS at both (every run)         | PASS at both (every run)         |
| whole clk periods with delays, | periods          |                                  |                                  |
| for six rising edges           |                  |                                  |                                  |
+--------------------------------+------------------+----------------------------------+----------------------------------+


Each run with delays prints the stimuli that move with delays, and the
swaps and strobes runs the phase that is left out or run at the ratings,
for example::

    [0.000 ns] with delays: spi_mosi changes 20.0 ns after each rising edge of spi_sck
    [863637.287 ns] the burst of this phase: left out with delays, since it drives spi_sck at 4.0 ns, under its 50.0 ns period
    [422252.176 ns] the over-run at the ratings with delays: adc_clk at 20.0 ns, clk slowed to 12.0 ns

The pin rating check counted 31,937 to 1,550,155 edges and changes a run
of the chip testbench, and 6,644 a scan shift run, with none beyond a
rating (run so22).

2. The violation of the over-run at the ratings
===============================================

In release 1.6 the strobes run's over-run clocked adc_clk at 10 ns, and
row 19 of the allow list admitted the ADC capture's setup and hold while
adc_clk ran faster than its rating. With delays the over-run now keeps
adc_clk at 20 ns and slows clk to 12 ns, so that 32 cycles a set
(384 ns) take longer than a set's 16 samples (320 ns) and the input FIFO
overflows within every rating. FLAGS reads FIFO_OVERFLOW after it at both
corners.

The soft reset that follows the over-run then came at a new phase of
adc_clk, and slow_strobes in run tsim5 failed on one violation, given
below from its report.

::

     count     first_ns      last_ns  short_ns  check     pin      verdict          instance
         1   434184.280   434184.280    0.0182  setup     GATE     NOT ALLOWED      u_core.u_input_fifo.g_row[2].u_gate.u_cell
         1   434184.671   434184.671    0.0746  setup     D        allowed, row 18  u_core.u_adc_rx.sample_data[9]$_DFF_PN0_

The adc_clk side's reset synchronizer was cleared at 434,182.83 ns, and
the violation came 1.45 ns later. The gate's enable is formed from the
FIFO's write pointer and sample_valid, which that reset clears
asynchronously, so it can change at any phase of the gate's latch, as D of
the cleared registers does under row own_reset. The FIFO's rows have no
reset, are written again before they are read after the reset, and the
latch must be known 100 ns after the reset ends, which it was. A row now
allows setup and hold on GATE of ``u_core.u_input_fifo.g_row*.u_gate.u_cell``
while the adc_clk side's reset synchronizer is cleared (window adc_reset,
from the probe of that synchronizer's first stage). Judged again with the
row, and run again at c54fa3b, slow_strobes passes.

3. Found while the runs were read
=================================

The scan shift runs with delays were given no ``+delays``, so their pin
rating check was off in runs tsim4 and tsim5, and no report asked for the
check's counts (finding V20). The runs now take it, and each report fails
without the testbench's line of pin rating counts with inputs checked, with
a bad case of the judged run's log without that line. The scan shift runs
then passed with 6,644 checks each.

4. Results
==========

``make signoff`` on the clean checkout of 74aa8fe rebuilt the final DEF
78a9a90cfcc5, gave SIGNOFF PASS, 30 passed, passed every own check with
its bad case, and exited 0 in 1 h 24 min (5,041 s, run so22). The last
lines of its sign-off command and of its timing runs read::

    SIGNOFF PASS ternion: 30 passed; not applicable: frozen, rebuilt, levels, faults
    timing simulation PASS: 40 of 40 runs pass

and the final DEF's MD5 begins 78a9a90cfcc5. Its timing
runs are given below with their wall times, eight at a time. The runs named
_part run at 8.5106 ns, test_mode and scan_shift at 40 ns, and every other
at 7.6923 ns.

==========================  ========  ========  ====================================
Run                         slow (s)  fast (s)  Result
==========================  ========  ========  ====================================
workload                    120.2     107.3     PASS at both
resets_spi                  43.3      38.2      PASS at both
resets_data                 374.7     354.3     PASS at both
bist                        94.8      96.8      PASS at both
monitor                     884.0     780.5     PASS at both
spi                         27.7      26.8      PASS at both
strobes                     84.0      80.2      PASS at both, over-run at the ratings
sets64                      332.2     326.0     PASS at both
swaps                       278.9     265.4     PASS at both, burst left out
saturation                  287.4     287.4     PASS at both
test_mode                   25.5      24.7      PASS at both, at 40 ns
scan_shift                  30.8      27.6      PASS at both, eight chains
bist_fault (six macros)     17 to 19  14 to 21  PASS at both, BIST fails on that
                                                macro alone
workload_part               121.7     125.0     PASS at both
resets_data_part            365.1     329.3     PASS at both
==========================  ========  ========  ====================================

The least setup and hold of the output bus at the pins are those of run
tsim3: 11.206 ns and 3.917 ns at the slow corner and 11.737 ns and
3.302 ns at the fast corner at 7.6923 ns, and 12.434/4.327 ns and
12.964/3.711 ns at 8.5106 ns. The violations that the allow list admitted
over the 40 runs are given below by row, with no violation outside it.

=====  ================  ===================  ==========
Row    Window            Entries (instances)  Violations
=====  ================  ===================  ==========
17     power_up          652                  6,291
18     rst_n_low         43                   54
19     own_reset         6                    7
20     adc_reset         1                    1
21     test_mode_change  3                    3
=====  ================  ===================  ==========

Every bad case failed as it should. The test_mode run with delays at
7.6923 ns failed first on ``pin rating: [351849.648 ns] clk period
7.6923 ns in test mode, under 40.0000 ns``, and the judged run's log
without its line of pin rating counts failed on ``0 lines of the pin rating
check's counts, 1 expected``.

Not run: rst_n released near spi_sck, and BIST with a stuck cell at
8.5106 ns, as in run tsim3. The swaps burst and the strobes over-run at
10 ns run at zero delay only, in the sign-off's bench runs.
