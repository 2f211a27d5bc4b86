.. ============================================================================
.. release_notes.rst : ternion-dcds releases 1.6 to 1.0
.. ============================================================================

==============================
ternion-dcds release notes
==============================

1. Release 1.6
==============

1.1 Change
----------

Release 1.6 closes the timing simulation of the release 1.5 chip. The
function, the RTL, the layout and the final DEF (78a9a90cfcc5) are those
of release 1.5. The timing runs simulate the X that a violated check makes,
turn off by instance only the checks that the design expects to violate
(the synchronizers' first stages and the reset synchronizers' stages),
give the scan flops' checks their condition on the scan enable through
each run's SDF, and allow a violation only in power-up, while rst_n is
low, on a register held in its own reset, at clock pins after a switch of
test_mode and at the ADC capture while adc_clk runs above its rating.
Every register that a reset clears must be known 100 ns after each reset
ends. The chip testbench checks the output bus at the pins against the
host's 7.7 ns of setup and 1.0 ns of hold in runs with delays, and the
1.5-period lag of out_clk in zero-delay runs. Every bench run of
design.json runs with delays at both corners.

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

1.2 Sign-off
------------

``signoff run signoff/ternion.toml --record`` gave SIGNOFF PASS, 29
passed, with every main figure of release 1.5 unchanged (run rec16). The
timing simulations pass 39 of 42 runs, and every bad case fails as it
should (run tsim3). The test_mode run at 7.6923 ns fails at the slow
corner on the testbench's byte reads at clk's falling edge in test mode,
which is timed at 40 ns alone, and the same run at 40 ns passes at both
corners. The swaps run fails at both corners in its SPI burst at 12.5
times the SPI rating. Both stay in signoff/pending, so ``make signoff``
exits with an error for them.

1.3 Performance
---------------

The chip's figures are those of release 1.5 (run rec16 beside grade3s):
setup slack +0.156 ns, hold slack +0.081 ns, macro read slack 0.703 ns,
core power 6.629 mW, latency 21 cycles, throughput 50.0 MS/s, March C-
5,133 cycles and chains of 717 to 718 flops. The timing runs give the
output bus at the pins a least setup of 11.206 ns (slow) and a least hold
of 3.302 ns (fast) at 7.6923 ns, against static timing's worst case of
10.088 ns and 2.990 ns, which adds the clock uncertainty and derates that
the SDF lacks.

1.4 Verification
----------------

Mutants are caught at 30 of 30 and 19 of 20 (bars 85% and 70%). Control
mutant 90, the run_seen reset, which run proof1 proves unobservable, was
set aside by the command's own proof in release 1.5 and stayed undecided
within its minute in run rec16. Coverage is 99.58% of lines and 98.75% of
branches. The method was reviewed before its runs (doc/design_review.rst
section 9, findings V1 to V10). A rst_n that falls within about 1 ns of a
clk edge at which a macro is accessed may corrupt that word (interface
section 9.2).

2. Release 1.5
==============

2.1 Change
----------

Release 1.5 is a 130 MHz speed grade of release 1.4, with the same
function, RTL, pad ring, pinout, outline and spare plan. The core clock is
closed at 7.6923 ns in the functional and BIST modes and 40 ns in scan
shift, and the same layout meets the 8.5106 ns of the 117.5 MHz part. The
crossings and rst_n are bounded to one core period of the grade. A set now
takes 32 of 41.6 core cycles, and the ADC bus still caps the throughput at
50 MS/s. The forwarded clock runs at 65 MHz, with 3.84 ns of setup and
2.85 ns of hold at the board before pad skew (integration notes, section
5.1). The SRAMs' clock pins lead their capture registers by about 0.5 ns,
and the status registers lead the tree by 1.2 ns, both scheduled in the
tree builder.

2.2 Sign-off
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

2.3 Performance
---------------

The chip's figures beside those of release 1.4 are given below (runs
tag2s, grade3s, mission1 and tsim2).

==============================  ==============  ==============
Figure                          Release 1.4     Release 1.5
==============================  ==============  ==============
Core clock                      8.5106 ns       7.6923 ns
Setup slack                     +0.485 ns       +0.156 ns
Setup slack at 8.5106 ns        +0.485 ns       +0.975 ns
Hold slack                      +0.082 ns       +0.081 ns
Core power on the workload      6.005 mW        6.629 mW
Macro read slack (least)        1.272 ns        0.703 ns
Static IR drop                  0.064%          0.073%
Latency                         21 cycles       21 cycles
Throughput                      50.0 MS/s       50.0 MS/s
March C-                        5,133 cycles    5,133 cycles
Scan chains                     717 to 718      717 to 718
==============================  ==============  ==============

2.4 Verification
----------------

The bench runs of design.json pass at 7.6923 ns on the RTL and on the
routed netlist. With delays at both corners, BIST passes and a stuck cell
in each macro fails BIST on that macro alone at 130 MHz, scan shift
passes through every chain at 25 MHz, and resets_spi passes. Every timed
instance is annotated and no timing check fires outside the allow list.

3. Release 1.4
==============

3.1 Change
----------

Release 1.4 ends a noise monitor run with the last set of the last
overscan pixel of its last line, as interface section 6.4 states (review
finding M1). The crosstalk array marks each set of a pixel after which its
line holds no further overscan column with the set tag's last_overscan
bit, in place of overscan_first, and the monitor ends the run on the
MON_CHANNEL sample of the last set of such a pixel. A write of 0 to
ACQ_EN ends the run one cycle after the array and the weighting unit are
idle. A frame strobe that cuts the last line ends the run with the first
set of the new frame, and a last overscan pixel dropped by an early pixel
strobe ends it with the first set of the next pixel, with MON_DONE at most
32 core cycles after that set's capture. The chip is laid out again with
the spare plan, pad ring, pinout and outline of release 1.3. The change
was first tried on the metal masks of the 1.3 base, with the monitor's
run-end inputs on spare flops, and missed hold in the shift mode by 0.133
ns (runs/spare5_registered.rst), so no metal-only change was made.

3.2 Sign-off
------------

``signoff run signoff/ternion.toml --record`` gave SIGNOFF PASS, 29 passed
(run tag2s), ``make signoff`` from a clean checkout rebuilt the final DEF
6665d82bf72e, gave SIGNOFF PASS and passed the project's own checks (run
so17), and the release run gave SIGNOFF PASS, 30 passed (run rel6). The metal-only
attempt stays in signoff/pending with its four figures.

3.3 Performance
---------------

The chip's figures beside those of the 1.3 base are given below (runs
base3 and tag2s).

==============================  ==============  ==============
Figure                          Release 1.3     Release 1.4
==============================  ==============  ==============
Setup slack                     +0.350 ns       +0.485 ns
Hold slack                      +0.036 ns       +0.082 ns
Core power on the workload      6.004 mW        6.005 mW
Macro read slack (least)        1.174 ns        1.272 ns
Static IR drop                  0.064%          0.064%
Latency                         21 cycles       21 cycles
Throughput                      50.0 MS/s       50.0 MS/s
March C-                        5,133 cycles    5,133 cycles
Scan chains                     717 to 718      717 to 718
Spare cells                     512, 160 ties   512, 160 ties
==============================  ==============  ==============

3.4 Verification
----------------

The bench's monitor run passes at RTL and on the routed netlist from four
starts, with MON_DONE at 47 cycles from the FIFO against 56. Mutants 30 of
30 and 20 of 20 are caught: survivor 111 of the new draw is caught by the
dropped-pixel cases (run bench8), and mutant 90 of release 1.3 (run_seen
without reset) is proved equivalent (run proof1).

4. Release 1.3
==============

4.1 Change
----------

Release 1.3 is a new layout of release 1.2's RTL that carries 512 spare
cells in 32 clusters on a regular grid, so that a later change can be made
on the metal and via masks alone (plan section 14.1). The function, pad
ring, pinout and outline are those of release 1.2. The end of a monitor
run is now specified to come with the last set of the run's last overscan
pixel, without waiting for a following set (interface section 6.4, review
finding M1), and the change stands as eco/m1_monitor_end.patch to the RTL
and model and eco/m1_bench.patch to the testbench. It was to be made on
the spares by the new metal-only ECO stage (plan sections 14.3 to 14.6),
but it does not fit them: the chip as handed off is the base, without the
M1 change.

4.2 Sign-off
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

4.3 Performance
---------------

The base's figures beside release 1.2's are given below (runs base3 and
so10).

==============================  ==============  ==============
Figure                          Release 1.2     Release 1.3
==============================  ==============  ==============
Setup slack                     +0.399 ns       +0.350 ns
Hold slack                      +0.046 ns       +0.036 ns
Core power on the workload      6.002 mW        6.004 mW
Macro read slack (least)        1.176 ns        1.174 ns
Static IR drop                  0.061%          0.064%
Latency                         21 cycles       21 cycles
Throughput                      50.0 MS/s       50.0 MS/s
March C-                        5,133 cycles    5,133 cycles
Scan chains                     717 to 718      717 to 718
Spare cells                     none            512, and 160 tie cells
==============================  ==============  ==============

4.4 Verification
----------------

The testbench catches mutant 3 (``reset_done`` without reset) with a
reset in mid traffic, and starts BIST with SOFT_RESET set (review finding
P3); mutants 30 of 30 and 19 of 20 are caught. The M1 bench cases fail on
the release 1.2 RTL and pass with the patch (run bench5). The simulator
runs of tools/sim.mk clock at 8.5106 ns.

5. Release 1.2
==============

5.1 Change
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
of release 1.1, which was a patch in eco/ until this release. The
testbench and reference model are those of release 1.1, unchanged.

5.2 Power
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

5.3 Sign-off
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

5.4 Performance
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

6. Release 1.1
==============

6.1 Change
----------

Release 1.1 adds the result saturation flag. Bit 6 of byte 0 of every result
(SAT) is 1 when the arithmetic saturated anywhere on the way to that result:
the corrected sample of any set of the pixel, any difference, or the result
itself (interface sections 3.1 and 6.3). Bit 7 stays 0. The flag travels
with the channel from the lane's rounding to the result queue, as the plan
describes in section 3.3, with 54 registers and no added cycle. Latency, throughput, macro read
slack and every other figure of release 1.0 stay within their targets.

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

6.2 Functional ECO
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

6.3 Sign-off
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

The hand-off of release 1.1 holds the files of section 3.2, built by
``make views`` from the patched chip into build/ternion_eco/views. The scan
chain list there holds the chains of release 1.1, 709 to 726 flops long.

6.4 Performance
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

The known limitations of release 1.0 (section 3.5) still hold, except that
the end of a monitor run is now bounded and mutant 106 is caught. The bound
needs a set after the run's last overscan pixel: a run that ends with the
last line of a frame ends only with the next frame's first set (design
review, finding M1). The clk
tree spreads its plain registers over 0.277 ns, 0.020 ns more than in
release 1.0.

7. Release 1.0
==============

7.1 Release
-----------

Release 1.0 of ternion is the full IHP SG13G2 chip: a sixteen-channel
digital correlated-double-sampling processor with eight multiply-accumulate
lanes, six SRAM macros with their March C- collars, full scan in eight
chains and a 50-pad ring with seal ring and fill, on a die of 2,046 x 2,046
um. The core runs at 117.5 MHz. The release commit and the runs that sign
it off are named in the README (section Release 1.0).

7.2 Hand-off
------------

4.2.1 Contents
~~~~~~~~~~~~~~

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

4.2.2 Rebuilding
~~~~~~~~~~~~~~~~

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
``make views``              the files of section 3.1                     1 min
``make signoff``            all of the above, the sign-off command and   30 min
                            the project's own checks
==========================  ===========================================  ========

7.3 Performance
---------------

The specification's targets against the figures of the release are given
below. The runs that made them are named in the README.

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

7.4 Verification
----------------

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

7.5 Known limitations
---------------------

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
