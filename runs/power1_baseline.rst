.. ============================================================================
.. power1_baseline.rst : workload power of release 1.1 by unit and kind
.. ============================================================================

==================================================
power1: workload power of release 1.1, broken down
==================================================

The sign-off computes the chip's power at the typical corner (1.20 V,
25 C), in mode func, on the routed layout with its extracted parasitics and
with the activity of every pin in the testbench's workload run, simulated on
the flat netlist. For release 1.1 it gives 21.275 mW, of which 9.017 mW is
in the pads, so the core takes 12.258 mW. Run power1 breaks that figure down
by unit, by kind of cell and by how often each register is clocked, as the
baseline for clock gating in release 1.2. The macros' read energy is left
to a separate analysis (section 6).

1. Inputs and method
====================

The input is the sign-off folder of release 1.1, whose final DEF has the
MD5 sum 524524e3ccee (commit a54fb7d). Run power1 reads its per-instance
power table (power/instances.tsv), the activity (activity/activity.tcl),
the routed netlist (layout/final.v), the clocks of mode func
(power/mode.sdc) and the report's power figure. The tables were made by::

    make power-breakdown power-breakdown-bad SIGNOFF_DIR=<release 1.1 sign-off folder> POWER_DIR=build/power1

Each register's internal power is split into the part due to its clock pin
toggling and the rest. scripts/power_clock_pins.tcl runs the sign-off's own
power step again in OpenSTA (openroad, 4 threads) on layout/final.odb, with
the same Liberty files, SPEF, port loads and activity, once as simulated and
once with D, SCD, SCE, RESET_B and Q of all 5,729 registers at zero toggles.
Their CLK activity and every duty are kept. The register rows of the second
run are the clock-pin power, and the sign-off's total of each register less
that part is its data power. OpenSTA was chosen over a hand reading of the
Liberty tables because the CLK pin's internal power of sg13g2_sdfrbpq_1 is
given under seven ``when`` states of RESET_B, SCD, SCE and Q, with values
from 0 to 0.029 pJ per edge, and depends on the clock slew. OpenSTA weighs
those states by the simulated duties and takes each pin's slew from the
SPEF, as it did for the sign-off's figure. The result is 16 to 22 fJ per
clock edge for the 934 registers clocked at the full rate (3.8 to 5.1 uW at
2.35e8 edges per second), inside the range of the Liberty tables.

The checks of the script all passed on this input:

.. code-block:: text

    check: sign-off total 21.275 mW, report 21.275 mW, clock-pin run as is 21.275 mW
    check: kinds add up to 21.275 mW (+0.000%)
    check: clock cells traced 1266, registers clocked 5729 of 5729, clock nets into other pins 0
    check: unnamed cells without a unit 1
    check: traced clock buffers that do not toggle as their input 0
    check: untraced cells at a clock's rate 8 _23873_ _24616_ _24617_ _24618_ _42002_

The clock network is found by tracing the netlist from the clock sources of
mode.sdc (ports clk, adc_clk and spi_sck, and the output of the clk_half
mux) through pad inputs, buffers, inverters, delay cells, clock gates and
muxes, down to the register CLK pins and macro clocks. A mux is followed
only on the input its select holds in the workload, so the test clock muxes
do not carry clk into other domains. A trace by activity alone would have
taken eight data cells for clock cells. They are logic gates (NAND gates
and an inverter among them) whose outputs toggle within 1% of the adc_clk
or spi_sck rate by chance.

The script fails on a missing file, an unparsed line, an instance of the
netlist without a power row, a register without CLK activity and parts that
do not add up within 0.5%. ``make power-breakdown-bad`` removes the row of
one register from a copy of instances.tsv, then cuts a copy in the middle
of line 40001, and both fail as they must::

    power_breakdown: instance u_core.u_adc_rx.high_byte[0]$_DFF_NN0_ has no power row
    power_breakdown: build/power1/bad/line/power/instances.tsv:40001: unparsed line: FILLER_322_374 sg13g2_

Trial copies with the CLK activity of one register removed, with a line of
the activity cut short and with a report figure of 21.5 mW failed as well,
on those faults.

2. Power by unit
================

Each unit under u_core, with its SRAM wrapper, holds the instances named
under it. The 22,203 cells that synthesis left unnamed are placed in the
unit that most of their loads belong to, looking through repair buffers,
and otherwise in that of their drivers. Only one cell remains without a
unit. A clock buffer or inverter is counted in a unit when every register
and macro it clocks lies in that unit. The 123 that clock several units
(the clock root and trunk and the upper levels of the trees) form a row of
their own. Repair and ECO buffers keep rows of their own by name. The pads
row holds the pad cells, the bond pads and the pad ring's fill and corners.
The table below gives the power of each row.

=========================  =====  =========  =============  ==============  ============  ==========  =========
Unit                       Cells  Registers  Internal (mW)  Switching (mW)  Leakage (uW)  Total (mW)  Share (%)
=========================  =====  =========  =============  ==============  ============  ==========  =========
pads                         270          0          1.092           7.926           0.0       9.017       42.4
u_xtalk_array              15677       1853          2.616           0.769           3.1       3.388       15.9
clock tree, several units    123          0          1.069           1.281           0.1       2.350       11.0
u_weighting                 3695       1008          1.621           0.227           1.1       1.849        8.7
u_noise_monitor             5169       1272          1.202           0.170           1.4       1.373        6.5
u_input_fifo                 820        351          0.605           0.080           0.4       0.686        3.2
u_coef_b                     152         64          0.461           0.056           0.1       0.517        2.4
u_coef_a                     161         64          0.438           0.036           0.1       0.474        2.2
u_reg_file                   551        155          0.247           0.003           0.2       0.250        1.2
u_out_tx                    1129        518          0.157           0.033           0.5       0.190        0.9
repair buffers, rebuffer    4285          0          0.028           0.157           0.5       0.186        0.9
u_wgt_b                       69         32          0.181           0.004           0.2       0.185        0.9
u_wgt_a                       66         32          0.163           0.000           0.2       0.163        0.8
u_adc_rx                      41         30          0.119           0.023           0.0       0.142        0.7
u_spi_target                 342        125          0.097           0.016           0.1       0.113        0.5
u_tmpl_b                      52         16          0.088           0.008           0.1       0.096        0.5
u_tmpl_a                      50         16          0.080           0.001           0.1       0.081        0.4
repair buffers, hold         551          0          0.045           0.011           0.2       0.056        0.3
u_clock_reset                 19          7          0.043           0.013           0.0       0.056        0.3
u_page_ctrl                   60          9          0.045           0.000           0.0       0.045        0.2
u_bist_ctrl                 1292        177          0.030           0.007           0.3       0.037        0.2
repair buffers, fanout       181          0          0.003           0.012           0.0       0.015        0.1
repair buffers, slew          81          0          0.001           0.004           0.0       0.005        0.0
ECO cells                    110          0          0.000           0.001           0.0       0.001        0.0
antenna diodes                 1          0          0.000           0.000           0.0       0.000        0.0
fill                       56632          0          0.000           0.000           0.0       0.000        0.0
Total                      91579       5729         10.430          10.836           8.8      21.275      100.0
=========================  =====  =========  =============  ==============  ============  ==========  =========

3. Power by kind
================

The table below gives the power of each kind of cell across the chip.
Clock cells are those found by the trace of section 1. The combinational
row holds every other core cell, the repair buffers included.

===========================  =====  ==========  =========
Kind                         Cells  Total (mW)  Share (%)
===========================  =====  ==========  =========
clock buffers and inverters   1123       3.746       17.6
clock gates                    141       0.272        1.3
clock muxes                      2       0.003        0.0
register clock pins           5729       5.333       25.1
register data                 5729       1.533        7.2
combinational logic          27676       1.164        5.5
macros                           6       0.207        1.0
pads                           270       9.017       42.4
Total                                   21.275      100.0
===========================  =====  ==========  =========

The sign-off report's own groups agree: sequential 6.866 mW (the two
register rows), macros 0.207 mW and pads 9.017 mW. Its clock group is
4.024 mW and its combinational group 1.161 mW, against 4.021 and 1.164 mW
here, so 3 uW of cells are on the clock network for the report and not for
the trace. Which cells they are was not found.

4. Registers by clock class
===========================

A register on clk is clocked every cycle when its CLK pin toggles at the
full rate of 2.35e8 per second (117.5 MHz). It is loading when its Q toggles
in more than 1% of cycles and holding otherwise. A register on clk with a
lower CLK rate is behind a clock gate. The other clock domains are counted
by their clock. The table below gives the classes across the chip.

========  =========  ==============  =========  ==========  =========
Class     Registers  Clock pin (mW)  Data (mW)  Total (mW)  Share (%)
========  =========  ==============  =========  ==========  =========
loading         439           2.042      0.241       2.283       10.7
holding         495           2.470      0.018       2.488       11.7
gated          4352           0.634      0.903       1.537        7.2
adc_clk         341           0.121      0.355       0.477        2.2
clk_half         16           0.038      0.002       0.041        0.2
spi_sck          86           0.027      0.014       0.040        0.2
Total          5729           5.333      1.533       6.866       32.3
========  =========  ==============  =========  ==========  =========

The table below gives the register count and total power of each class in
each unit.

===============  ===============  ===============  =============  ===============  ================  ===============
Unit             loading (n, mW)  holding (n, mW)  gated (n, mW)  adc_clk (n, mW)  clk_half (n, mW)  spi_sck (n, mW)
===============  ===============  ===============  =============  ===============  ================  ===============
u_xtalk_array          55, 0.318        94, 0.480    1704, 1.304
u_weighting           165, 0.828        95, 0.470     748, 0.134
u_noise_monitor                        200, 1.010    1072, 0.006
u_input_fifo           21, 0.104         3, 0.016      18, 0.060       309, 0.358
u_coef_a               64, 0.340
u_coef_b               64, 0.340
u_reg_file              2, 0.010        44, 0.218     109, 0.004
u_wgt_a                                 32, 0.162
u_wgt_b                32, 0.155
u_adc_rx                                                                30, 0.114
u_out_tx                1, 0.005         5, 0.025     496, 0.026                          16, 0.041
u_spi_target            1, 0.005         7, 0.032      31, 0.002                                           86, 0.040
u_tmpl_b               16, 0.078
u_tmpl_a               16, 0.077
u_page_ctrl                              9, 0.045
u_clock_reset           2, 0.023         3, 0.015                        2, 0.005
u_bist_ctrl                              3, 0.015     174, 0.002
===============  ===============  ===============  =============  ===============  ================  ===============

The table below gives the power of the traced clock cells by the classes of
the registers they reach.

=============  =====  ==========  =========
Reach          Cells  Total (mW)  Share (%)
=============  =====  ==========  =========
mixed             92       1.834        8.6
gated only       937       0.995        4.7
holding only      39       0.505        2.4
loading only      35       0.450        2.1
adc_clk only     121       0.157        0.7
clk_half only      5       0.041        0.2
spi_sck only      36       0.028        0.1
macros only        1       0.010        0.0
=============  =====  ==========  =========

5. Free-running register groups
===============================

The table below gives the ten register groups (the instance name without
any index, generate loops included) with the most power among those clocked
every cycle. The toggle column is the mean of the group's Q toggles per
clock cycle.

==============================================  =========  =======  =======================  ==============  =========  ==========
Group                                           Registers  Loading  Q toggles (% of cycles)  Clock pin (mW)  Data (mW)  Total (mW)
==============================================  =========  =======  =======================  ==============  =========  ==========
u_core.u_coef_a.rdata                                  64       64                     5.98           0.301      0.039       0.340
u_core.u_coef_b.rdata                                  64       64                     6.46           0.299      0.041       0.340
u_core.u_noise_monitor.sum_read                        48        0                     0.00           0.242      0.000       0.242
u_core.u_xtalk_array.g_lane.u_lane.stage_valid         40       40                    12.37           0.191      0.040       0.231
u_core.u_xtalk_array.g_lane.u_lane.stage_last          40        0                     0.77           0.201      0.003       0.204
u_core.u_noise_monitor.product                         36        0                     0.00           0.182      0.000       0.182
u_core.u_weighting.product                             34       34                     3.38           0.158      0.011       0.169
u_core.u_xtalk_array.g_lane.u_lane.stage_first         32        0                     0.77           0.161      0.005       0.166
u_core.u_wgt_a.rdata                                   32        0                     0.00           0.162      0.000       0.162
u_core.u_wgt_b.rdata                                   32       32                     1.55           0.149      0.005       0.155
==============================================  =========  =======  =======================  ==============  =========  ==========

6. Macro power
==============

The sign-off gives the six macros 0.207 mW, while plan section 9.1 expects
about 11 mW of reads at the full input rate. The reads and writes of each
macro in the workload run were counted on the RTL by ``make macro-reads``
(scripts/count_macro_reads.sv and scripts/macro_reads.py), which runs the
workload under a top of its own that counts the enables at every rising
edge of each A_CLK over the whole run, the window of the sign-off's
activity (49,682 edges). Its check holds the reads to what the data path
needs for the 192 sets carried, and ``make macro-reads-bad`` fails on a log
in which coef_b has no reads and on one without its row. The counts are
given below.

=========  ======  ======  ==========  ==========  ==============  ================
Macro      Reads   Writes  A_MEN duty  A_REN duty  Reads/s (run)   Reads/s (video)
=========  ======  ======  ==========  ==========  ==============  ================
coef_a     6,144   256     0.128819    0.123667    14.53 M         99.87 M
coef_b     6,144   256     0.128819    0.123667    14.53 M         99.87 M
tmpl_a     1,536   32      0.031561    0.030917    3.63 M          24.86 M
tmpl_b     1,536   32      0.031561    0.030917    3.63 M          24.86 M
wgt_a      0       0       0           0           0               0
wgt_b      3,072   64      0.063121    0.061833    7.27 M          49.73 M
=========  ======  ======  ==========  ==========  ==============  ================

No edge has A_REN or A_WEN high without A_MEN, and no macro is read in a
cycle whose data are not used: the reads are exactly 32 per set for each
coefficient macro, 8 for each template macro and 16 for the weight pair.
The workload runs on page 1, so u_wgt_a is never read. The duties equal
those of the sign-off's activity file to its six digits.

The macros' Liberty gives A_CLK eight energies, one for each state of
A_MEN, A_WEN and A_REN (a read costs 39.05 pJ on the 64x64 macro, 19.57 pJ
on the 512x16 and 36.01 pJ on the 512x32, and an edge without access 0).
The power analysis weighs each state by the product of the three pins' own
duties, as if they were independent. For a coefficient macro it takes the
read state's duty as 0.128818 x 0.994847 x 0.123665 = 0.0158 instead of
0.1237, and books 72.7 uW where the counted reads give 567.5 uW. The
analysis was repeated in OpenROAD with the sign-off's inputs and gave its
0.2070 mW exactly. With A_MEN held at duty 1, which is exact here since no
access happens without it, the same analysis gives 1.6306 mW, and the
counted states times the Liberty energies give 1.611 mW.

The sign-off's macro figure therefore leaves out seven eighths of the read
and write energy. tool: the sign-off's power analysis evaluates the
state conditions of the SRAM Liberty's A_CLK energy as products of
independent pin duties, while A_REN and A_WEN are high only with A_MEN, so
its macro power of release 1.1 is 0.21 mW where the counted reads give
1.63 mW. The design's macro power in the workload run is 1.63 mW (reads
1.539, writes 0.071, other pins and leakage 0.02), and 10.6 mW while video
arrives at the full rate, which confirms the plan's estimate for that case.
The corrected core power of release 1.1 is 12.26 - 0.21 + 1.63 = 13.68 mW.

The static IR drop was rechecked by hand against the corrected current. The
grid is linear, so the drop was scaled with the core current, on the
assumption that the added current keeps the sign-off's spread (the macros'
current enters at the macros through their Metal5 straps, and no macro lies
at a worse point of the grid than the sign-off's worst point). The plan's
0.127 ohm x I is given beside it.

=====================================================  =========  ======  ==============  ==============  ===============
Case                                                   Core (mW)  I (mA)  VDD (mV)        VSS (mV)        0.127 ohm x I
=====================================================  =========  ======  ==============  ==============  ===============
Sign-off                                               12.26      10.22   1.54 (0.129%)   1.23 (0.103%)   1.30 mV
Workload run, counted macro power                      13.68      11.40   1.72 (0.143%)   1.37 (0.114%)   1.45 mV
Video macro power, standard cells as in the run        22.66      18.88   2.85 (0.237%)   2.27 (0.189%)   2.40 mV
Bound: all standard-cell energy of the run in video    93.52      77.93   11.75 (0.979%)  9.38 (0.782%)   9.90 mV
=====================================================  =========  ======  ==============  ==============  ===============

Every case stays far within 36 mV (3%) per rail, so the corrected macro
power changes no conclusion on the grid. The IR analysis itself was not run
again, the kit's zero energy for a deselected clock edge was not checked
against anything else, and the other pins' internal power (0.014 to
0.022 mW, weighted under the same independence) was not counted.

7. Results
==========

Of the core's 12.258 mW, 9.354 mW (76%) is clock power: 4.021 mW in the
clock buffers, gates and muxes and 5.333 mW in the register clock pins.
Register data takes 1.533 mW and combinational logic 1.164 mW. The pads'
9.017 mW is outside the core, and 7.263 mW of it is the out_clk pad driving
the 10 pF port load at 117.5 MHz.

The 4,352 registers behind the 141 existing clock gates cost 1.537 mW,
about 0.35 uW each. The 934 registers clocked every cycle cost 4.771 mW,
about 5.1 uW each, of which 4.512 mW is clock-pin power. The first targets
are the 495 holding registers (2.470 mW of clock-pin power, 0.018 mW of
data power). The largest groups are u_noise_monitor.sum_read (48 registers)
and u_noise_monitor.product (36), which never toggle in the workload,
u_wgt_a.rdata (32), which does not toggle either (u_wgt_b.rdata does),
and the xtalk lanes' stage_last and stage_first (72, below 1% of cycles). By unit, u_noise_monitor holds 200 such registers (1.010 mW),
u_xtalk_array 94, u_weighting 95 and u_reg_file 44. The 439 loading
registers take 2.042 mW of clock-pin power. Their Q toggles in a few
percent of cycles (6% for the coefficient SRAM wrappers' rdata), so where
their load enable is seldom asserted a gate would save part of that.

On the clock network, the 39 buffers that reach only holding registers
(0.505 mW) stop toggling once a gate is placed above them, and the 35 that
reach only loading registers (0.450 mW) follow those registers' enables. The
92 that reach registers of several classes (1.834 mW) keep toggling unless
a gate is placed above them too.

8. Unchecked and weak points
============================

The loading and holding classes are set by Q toggles, not by the load
enable, so a register that loads an unchanged value counts as holding. The
activity is that of the one workload run (422.8 us). The units of the
unnamed cells follow connectivity, not the RTL, so the split of logic
between neighbouring units is approximate. The clock-pin run takes the
core-cell and pad Liberty files at the absolute paths that the sign-off's
power step names, so a later change of the platform's files would change
it. The breakdown was run on the release 1.1 sign-off folder alone, not yet
on a later build/signoff/ternion.
