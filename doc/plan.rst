.. ============================================================================
.. plan.rst : specification, floorplan and clocking of ternion
.. ============================================================================

==========================
ternion-dcds specification
==========================

1. Design
=========

ternion is a sixteen-channel digital correlated-double-sampling (CDS) processor
for spectrograph CCDs, built as a full chip in the IHP SG13G2 process. One chip
serves four CCDs with four amplifiers each. The ADC board sends the 16 video
channels multiplexed on an 8-bit double-data-rate bus, one 16-bit sample per
cycle of a forwarded 50 MHz clock, so every channel is sampled at 3.125 MS/s.

The chip removes the crosstalk between the channels, subtracts a
clock-feedthrough template from every sample, multiplies it by the channel's
optimal weight for that sample position and sums one value per channel per
pixel. Each result (24 bits and a channel number) leaves as four bytes on an
8-bit output bus with a forwarded half-rate clock. A noise monitor forms the lag
0 to 15 autocorrelation sums of one channel over the overscan pixels, from which
the host derives new weights. An SPI target loads the tables, swaps table pages
at pixel boundaries, reads the monitor and starts the memory BIST.

The core runs from one clock of up to 130 MHz (7.6923 ns) and holds six
single-port SRAM macros of the PDK. The 130 MHz grade also covers the
specification's 117.5 MHz (8.5106 ns), since every period in the limits is a
longest period. The chip is one flat level, ``ternion``, inside a pad
ring of 50 pads with seal ring and fill. It has full scan in eight chains and a
March C- BIST on every macro.

A set is the 16 simultaneous samples of one sample position, one per channel.
It arrives in 16 ADC clock cycles (320 ns, 37.6 core cycles). A pixel holds 4
to 64 sets, as programmed. Pins, registers and arithmetic are specified in the
interface document.

2. Targets
==========

The specification sets the following targets. Each one is checked by the
sign-off run or by a script of the project.

+----------------------------------------------------+--------------------------------------+
| Target                                             | Limit                                |
+====================================================+======================================+
| Core clock at the slow corner (1.08 V, 125 C) with | 117.5 MHz, 0.25 ns setup and 0.05 ns |
| 5% OCV                                             | hold uncertainty; the release 1.5    |
|                                                    | grade is closed at 130 MHz           |
+----------------------------------------------------+--------------------------------------+
| Sustained input rate                               | 50 M samples/s, the full bus rate    |
+----------------------------------------------------+--------------------------------------+
| Latency from a pixel's last sample leaving the     | 32 core cycles at most               |
| input FIFO to the first byte of its channel-0      |                                      |
| result at the pads                                 |                                      |
+----------------------------------------------------+--------------------------------------+
| Setup slack on functional macro paths              | 0.5 ns at least                      |
+----------------------------------------------------+--------------------------------------+
| March C- on all six macros at once                 | under 6,000 cycles                   |
+----------------------------------------------------+--------------------------------------+
| Scan chain lengths                                 | within 5% of each other              |
+----------------------------------------------------+--------------------------------------+
| Static IR drop                                     | 3% per rail (36 mV) at most          |
+----------------------------------------------------+--------------------------------------+
| Standard cells                                     | about 31,000 (planned)               |
+----------------------------------------------------+--------------------------------------+

3. Data path
============

3.1 Units
---------

The units are listed below, those of the data path in the order in which a
sample passes them. The cell counts are estimates made before the first
synthesis, which replaces them (section 11).

=======================  =============  ==================================================  ======
Unit                     Clock          Function                                             Cells
=======================  =============  ==================================================  ======
adc_rx                   adc_clk        DDR capture of one 16-bit sample and its strobes       300
input_fifo               adc_clk, clk   asynchronous FIFO, 16 entries, Gray pointers           700
xtalk_array              clk            sequencer, sample broadcast, coefficient read,      16,000
                                        eight lanes
weighting                clk            template subtraction, weight multiply, 16 pixel      3,000
                                        accumulators
noise_monitor            clk            lag 0 to 15 autocorrelation of one channel           3,500
out_tx                   clk, clk_half  result queue of 16, byte serializer                  1,500
spi_target and reg_file  spi_sck, clk   SPI target, registers, table write buffer,           2,000
                                        interrupt
page_ctrl                clk            active and shadow page, swap at pixel boundaries       200
bist_ctrl                clk            six March C- collars, pass and fail                  2,500
clock_reset              all            divider, test clock muxes, reset synchronizers         300
memory wrappers          clk            capture registers at the macro pins                    300
Total                                                                                       30,300
=======================  =============  ==================================================  ======

The total lies within the specification's estimate of about 31,000 cells. At
20.6 um2 per cell that estimate is about 640,000 um2. The first synthesis
replaces these estimates (section 11), and the floorplan is sized from its
510,467 um2 (section 8.1).

3.2 Crosstalk array
-------------------

Each lane holds one 16x16 multiplier and two accumulators. A sample is held on
the broadcast bus for two cycles. In the first cycle every lane multiplies it
by its coefficient for channel L, in the second by its coefficient for channel
L+8. A set therefore takes 32 of its 37.6 core cycles. In each of these cycles
the two coefficient macros are read together and deliver one 128-bit word, 16
bits for each lane. The broadcast of a set ends two cycles after its last sample leaves
the FIFO, and its 16 sums are complete three cycles later, when they move to a
hold buffer.

3.3 Weighting and monitor
-------------------------

The weighting unit takes the 16 values of a set from the hold buffer, one
channel per cycle and channel 0 first. For each it reads the template and the
weight of that channel and set position, subtracts, multiplies and adds the
product to the channel's pixel accumulator. After the last set of a pixel the
16 results go to the result queue. The noise monitor receives the
template-subtracted value of the selected channel for every set of every
overscan pixel.

A page bit travels with every set through the array and the weighting unit, so
a pixel is read wholly from one page of coefficients and weights.

Each saturation of the arithmetic is seen where its value is formed, and one
flag bit travels with the channel from there to the result queue. The
registers are given below. The weighting unit's pipeline registers are
numbered from the one that issues a channel's template and weight reads
(register 1), so register 3 holds the difference that section 4 counts in
its fourth step.

==========================  ===============================  =========  ======================================
Saturation                  Register                         Count      Flag
==========================  ===============================  =========  ======================================
sat_18 of xc_c,p            hold buffer of each lane         16         one bit per channel beside the 18-bit
                                                                        value, from the lane's rounding
(travel)                    weighting register 2             1          the channel's hold buffer bit, taken
                                                                        with the value
sat_18 of d_c,p             weighting register 3             1          ORed with the bit of register 2
(travel)                    weighting registers 4 and 5      2          beside the partial products and the
                                                                        product
(per pixel)                 pixel accumulators, register 6   16         one sticky bit per channel, loaded by
                                                                        the pixel's first set
(per pixel)                 final sum, register 6            1          the sticky bit taken with the sum of
                                                                        the pixel's last set
sat_24 of result_c          result, register 7               1          ORed with the sticky bit
(queue)                     result queue                     16         one bit per entry, sent as bit 6 of
                                                                        byte 0
==========================  ===============================  =========  ======================================

The flag adds 54 registers and no cycle of latency. It was added to the routed
layout of release 1.0 as a functional ECO (section 13).

3.4 Throughput
--------------

The array takes one sample every two core cycles, so it sustains
117.5 MHz x 8 / 16 = 58.75 M samples/s against the bus's 50 M samples/s and is
busy 85% of the time. At 130 MHz it sustains 65 M samples/s, a set takes 32 of
41.6 core cycles and the array is busy 77% of the time. The bus still caps the
throughput at 50 M samples/s. The input FIFO drains faster than it fills and holds
only the few samples in transit between the clocks.

The output bus sends one byte per clk_half cycle (17.02 ns), so a result of four
bytes takes 68.1 ns and the 16 results of a pixel take 1.089 us. The table below
gives the output load against the pixel length.

==============  ============  ================  ======
Sets per pixel  Pixel period  Output per pixel  Load
==============  ============  ================  ======
4               1.28 us       1.089 us          85%
8               2.56 us       1.089 us          43%
64              20.48 us      1.089 us          5.3%
==============  ============  ================  ======

At 4 sets per pixel the result queue has emptied 0.19 us before the next
pixel's results arrive, so its 16 entries never overflow at the full input
rate.

4. Latency budget
=================

Latency is counted from the cycle in which a pixel's last sample leaves the
FIFO (cycle 0) to the first byte of its channel-0 result at the pads. Channel 0
is the first channel that the weighting unit takes, so its result completes
first. The budget is given below.

+----------------------------------------------------------+--------+---------+
| Step                                                     | Cycles | Ends at |
+==========================================================+========+=========+
| Broadcast register, multiply (two stages), accumulate    | 5      | 5       |
| channel L, accumulate channel L+8 one cycle behind       |        |         |
+----------------------------------------------------------+--------+---------+
| Hold buffer                                              | 1      | 6       |
+----------------------------------------------------------+--------+---------+
| Template and weight read, capture register at the macro, | 3      | 9       |
| transport                                                |        |         |
+----------------------------------------------------------+--------+---------+
| Subtract, multiply (two stages), accumulate, round and   | 5      | 14      |
| saturate                                                 |        |         |
+----------------------------------------------------------+--------+---------+
| Result queue, clk_half output register, output pad       | 4      | 18      |
+----------------------------------------------------------+--------+---------+

The total is 18 of the 32 cycles allowed, a margin of 14 cycles. The last step
includes up to one cycle of wait for the next clk_half edge.

5. Memories
===========

5.1 Organization
----------------

The six macros are listed below. Each one sits behind a wrapper
(``sram_64x64``, ``sram_512x16``, ``sram_512x32``) that holds the capture
register for its read data, ties ``A_DLY`` high and clocks ``A_CLK`` and
``A_BIST_CLK`` from clk. No test logic is placed on the functional pins, because
BIST uses the macros' own BIST ports.

========  ===================================  ======================  ==========================================
Instance  Macro                                Address                 Content
========  ===================================  ======================  ==========================================
u_coef_a  RM_IHPSG13_1P_64x64_c2_bm_bist       {page, k[3:0], half}    lanes 0 to 3, M[8*half+L][k] in bits
                                                                       16*L+15:16*L
u_coef_b  RM_IHPSG13_1P_64x64_c2_bm_bist       {page, k[3:0], half}    lanes 4 to 7, M[8*half+L][k] in bits
                                                                       16*(L-4)+15:16*(L-4)
u_tmpl_a  RM_IHPSG13_1P_512x16_c2_bm_bist      {p[5:0], c[2:0]}        T[c][p], channels 0 to 7
u_tmpl_b  RM_IHPSG13_1P_512x16_c2_bm_bist      {p[5:0], c[2:0]}        T[c+8][p], channels 8 to 15
u_wgt_a   RM_IHPSG13_1P_512x32_c2_bm_bist      {p[5:0], c[3:1]}        page 0, W[c even][p] in 15:0,
                                                                       W[c odd][p] in 31:16
u_wgt_b   RM_IHPSG13_1P_512x32_c2_bm_bist      {p[5:0], c[3:1]}        page 1, same layout
========  ===================================  ======================  ==========================================

Here c is the channel, k the input sample of the crosstalk matrix, p the set
position within the pixel and L the lane. Half 0 of a coefficient word serves
channels 0 to 7 and half 1 channels 8 to 15. Both coefficient pages share one
pair of macros, while the two weight pages have a macro each. Templates have no
pages.

Read data are valid in the cycle after the read edge: the address is taken at
edge E, ``A_DOUT`` settles before edge E+1, and the capture register holds it
after E+1. The BIST comparator reads the same capture register.

5.2 Pages
---------

One page bit covers the coefficient matrix and the weights. New tables are
written to the shadow page while acquisition runs on the active page. A swap
takes effect at the next pixel start, and a write to the new shadow page waits
until no set tagged with that page is left in the pipeline. A coefficient write
also waits for a cycle in which the array does not read, because both pages sit
in the same single-port macros. These rules are held by page_ctrl, and three of
its properties are proved by IC3/PDR: a set never changes page, no write
reaches a page that a set in flight carries, and a swap happens only at a pixel
boundary (or at once when acquisition is disabled and the pipeline is empty).

5.3 Read path budget
--------------------

The read path from the macro to its capture register limits the clock. The
slow Liberty of the PDK gives a clock-to-``A_DOUT`` delay of 6.45 ns for the
512x32 macro, 6.32 ns for the 512x16 and 5.22 ns for the 64x64, at a clock slew
of about 0.1 ns and a load of 0.01 to 0.03 pF. The capture register is placed
at the macro's pins, so the wire is short. The budget at 130 MHz is given
below for each kind of macro.

================================================  ========  ========  ========
Term (ns)                                         512x32    512x16    64x64
================================================  ========  ========  ========
Clock period                                       7.69      7.69      7.69
Clock to ``A_DOUT``                               -6.45     -6.32     -5.22
5% OCV on the read                                -0.32     -0.32     -0.26
``A_DOUT`` pin to capture register (estimate)     -0.10     -0.10     -0.10
Capture register setup (scan flop, slow corner)   -0.35     -0.35     -0.35
Setup uncertainty                                 -0.25     -0.25     -0.25
5% OCV on the unshared clock path (estimate)      -0.15     -0.15     -0.15
Scheduled lead of the macro's clock pins           0.50      0.50      0.50
Slack                                              0.57      0.70      1.86
Margin over the 0.5 ns target                      0.07      0.20      1.36
================================================  ========  ========  ========

Without the lead the 512x32 macros would miss the 0.5 ns target by 0.43 ns,
so the clock arrivals of every macro and of its capture registers are
scheduled. The capture registers hang behind a clock gate of their own
(section 9.4) and keep the arrival of the plain registers. Each macro's
``A_CLK`` and ``A_BIST_CLK`` pins are given a clock latency 0.5 ns below the
tree's before the tree is built, and the tree builder builds that lead as
skew. The routed lead of each macro's two clock pins over each of its
capture registers must lie inside a window of 0.4 to 0.7 ns at the slow
corner, and every stage from the tree on reports it per macro, with the
fast corner's leads beside it, and fails outside it. The budget above is
conservative: the release 1.5 layout reads 0.687 ns for u_wgt_b at a lead
of 0.470 ns (run grade2), so the window's lower edge keeps the 0.5 ns
target, which the macro slack check holds on the routed layout as well.

The window is bounded by the macros' own pins, as the table below shows.
The lead takes setup slack from the paths into the macro and gives the
same to their hold, while the read data's hold at the capture register
loses it. The largest input setup in the slow Liberty is 0.97 ns
(``A_MEN``, ``A_WEN``), and the inputs' hold needs up to 1.38 ns
(``A_ADDR``) at the slow corner and 0.68 ns at the fast corner. At the
fast corner the tree is faster and the scheduled lead shrinks to about
0.2 ns, so the inputs' hold there rests on hold repair, as in release 1.4.
The table gives the worst slack of each bound in release 1.4 (run rel6,
leads of 0.11 to 0.22 ns) and in release 1.5 (run grade2, leads of 0.47 to
0.62 ns at the slow corner).

====================================================  ===========  ===========
Bound on the lead                                     Release 1.4  Release 1.5
====================================================  ===========  ===========
Read, setup, slow (u_wgt_b)                           +1.274       +0.687
Functional inputs, setup, slow (``A_WEN``)            +2.157       +1.485
BIST inputs, setup, slow (``A_BIST_DIN``)             +4.230       +4.653
Functional inputs, hold, fast (``A_ADDR``)            +0.082       +0.078
BIST inputs, hold, fast (``A_BIST_ADDR``)             +0.087       +0.085
Read data at the capture register, hold, fast         +1.667       +1.580
====================================================  ===========  ===========

BIST reads the macros through the same capture registers. Its reads are
launched by ``A_BIST_CLK``, which carries the same scheduled latency as
``A_CLK`` and is held to the same window, so mode bist has the same read
budget and the same bounds.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The clocks are listed below with the names that the constraints use.

========  ===========================================  ==========  ==================
Clock     Source                                       Period      Modes
========  ===========================================  ==========  ==================
clk       pad ``clk``                                  7.6923 ns   func, bist
clk       pad ``clk``, scan shift                      40 ns       shift
clk_half  divider on clk, through a test clock mux     15.3846 ns  func, bist
out_clk   falling-edge register on clk, port           15.3846 ns  func, bist
          ``out_clk``
adc_clk   pad ``adc_clk``, both edges, through a mux   20 ns       func, bist
spi_sck   pad ``spi_sck``, through a test clock mux    50 ns       func, bist
========  ===========================================  ==========  ==================

The periods of clk are those of the 130 MHz grade of release 1.5. The
constraints take the core period from one variable, so that the same
layout is also timed at the 117.5 MHz (8.5106 ns) of the specification.
clk_half clocks only the output registers of out_tx. It is a divided clk, so
its paths to and from clk are synchronous and timed. adc_clk and spi_sck are
asynchronous to clk.

6.2 Crossings
-------------

The clock domain crossings are listed below. Crossing paths are constrained to
one core period (7.6923 ns at 130 MHz) of maximum delay, and so is every path
from ``rst_n``. The bound follows the core period in the constraints.

=====================  ==================  =============================================
Signal                 Direction           Method
=====================  ==================  =============================================
samples and strobes    adc_clk to clk      input_fifo, Gray pointers through sync_2ff
FIFO overflow          adc_clk to clk      toggle per report through sync_2ff, sent
                                           again once the clk side's acknowledge,
                                           through sync_2ff, has returned
SPI requests           spi_sck to clk      request toggle through sync_2ff, address and
                                           data held until taken
SPI read data          clk to spi_sck      held stable from 4 clk cycles after the
                                           request until the next request
``rst_n``              pad to spi_sck      clears the transaction's valid mark, which
                                           its first bit sets
soft reset             clk to adc_clk      asynchronous clear of the adc_clk reset
                                           synchronizer
=====================  ==================  =============================================

6.3 Resets
----------

``rst_n`` is asserted asynchronously in every domain. It is released through a
two-flop reset synchronizer on clk (``rst_clk_n``) and another on adc_clk
(``rst_adc_n``). The data path reset ``rst_dp_n`` is ``rst_clk_n`` combined
with the soft reset bit, registered once on clk. The clk_half logic uses
``rst_dp_n`` as well. The soft reset also joins ``rst_n`` at the asynchronous
clear of the adc_clk synchronizer, so both sides of the input FIFO enter reset
together, and the adc_clk side stays in reset while its clock is stopped. The
spi_sck bit counter and shift state are cleared while ``spi_cs_n`` is high,
and the request toggles and the held address and data are cleared by
``rst_n`` only. What each reset clears, its minimum length and
the fate of a transfer during it are specified in the interface document.

6.4 Modes
---------

The chip is timed in three modes. In func the chip runs normally. In shift
(``test_mode`` and ``scan_en`` high) the scan chains shift at 25 MHz. In bist
the March C- runs at the core clock, 130 MHz, on the BIST ports. In test mode every domain is
clocked from clk, the divider is bypassed and the reset synchronizers are
bypassed from ``rst_n``.

The shift mode is constrained with ``test_mode`` at 1 and ``scan_en`` left
free, so the scan shift paths and the capture paths are both timed at 25 MHz.

6.5 Timing budget at 130 MHz
----------------------------

Release 1.5 closes the core clock at 7.6923 ns, 0.8183 ns less than the
8.5106 ns of release 1.4. Each class of path was taken from the sign-off
reports of release 1.4 (run rel6), and its slack moved by the part of its
budget that follows the core period (``scripts/path_classes.py``). The
table below gives the worst slack of each class at the slow corner (setup)
or the fast corner (hold), and the fix.

=====================================  ==============  ========  ========  ==============================
Class                                  Budget          1.4       Expected  Fix in release 1.5
=====================================  ==============  ========  ========  ==============================
Weighting product stage                T               +0.793    -0.025    synthesis and repair at
                                                                           7.6923 ns
Crosstalk lanes                        T               +0.854    +0.035    as above
Noise monitor sums                     T               +0.877    +0.058    as above
Crosstalk sequencer, register file     T               +1.208    +0.390    none
Macro reads, least (u_wgt_b)           T               +1.274    +0.456    macro clocks scheduled
                                                                           0.5 ns ahead (section 5.3)
Macro reads, most (u_coef_b)           T               +2.338    +1.519    as above
Macro inputs, setup                    T - lead        +2.157    +0.99     none
Macro inputs, hold (fast)              hold            +0.082    +0.082    hold repair, as in 1.4
Status outputs (irq, bist_done,        T - 1.0         +0.493    -0.326    registers scheduled 1.1 ns
bist_fail)                                                                 ahead of the tree
Output bus against out_clk, setup      1.5 T - 7.7     +4.652    +3.424    none
Output bus against out_clk, hold       0.5 T - 1.0     +1.827    +1.418    none
SPI output (``spi_miso``)              spi_sck         +17.759   +17.759   none
ADC and SPI inputs                     adc_clk,        +2.298    +2.298    none
                                       spi_sck
Crossings                              T               +6.458    +5.639    bound set to one core period
Reset recovery at out_clk_q            0.5 T           +1.508    +1.099    none
Shift mode, ``out_clk`` at its port    40 ns           +0.485    +0.485    none
=====================================  ==============  ========  ========  ==============================

The status outputs must be valid 1.0 ns before the next rising edge of clk
at its pin, a setup time at the board. Their path is the clock's insertion
delay, the register and the output pad into 10 pF (about 4.5 ns), so it does
not shrink with the logic, and 0.33 ns is found by clocking the three
registers earlier. Sign-off's port-skew rule would hold them within 0.5 ns
of clk's mean arrival, so they are listed in the sign-off configuration as
registers clocked apart for pin timing, with this reason.

Mode bist takes the functional constraints and has the same classes. Mode
shift keeps its 40 ns period, so none of its paths move, although its
worst path (out_clk at its port) moves with the new tree. Hold checks do
not depend on the period, except the output bus's hold against the
forwarded clock, whose window is half a core period less the board's
1.0 ns, and the half-cycle paths into the falling-edge register
out_clk_q.

7. Port timing
==============

7.1 ADC capture
---------------

The high byte and both strobes are launched at the rising edge of adc_clk and
captured on the falling edge. The low byte is launched at the falling edge and
captured on the next rising edge by the input FIFO's row registers, so the edge
that completes a sample also writes it into the FIFO and advances the write
pointer. Data are valid from 4.0 ns after the launching edge until 0.8 ns after
the next edge, so each byte is taken on the edge that follows its launch. The
margins at the pins follow.

=============================================  ======
Term                                           ns
=============================================  ======
Half period of adc_clk (50% duty cycle)        10.0
Latest data change after the launching edge    4.0
Setup margin at the pins                       6.0
Data held after the capturing edge             0.8
Hold margin at the pins                        0.8
=============================================  ======

Clock and data enter through the same input pad cell, so the pad delays cancel.
If the clock reaches the capture registers later than the data by a difference
D (clock mux and tree against the data wire), the setup slack is 5.75 ns + D
less the register's setup time, and the hold slack is 0.75 ns - D less its hold
time, both after the 0.25 ns and 0.05 ns uncertainties. Hold is therefore the
tight side, and for the low byte D includes the row's clock gate. The capture
registers and the FIFO rows are placed next to the ADC pads to keep D small,
and any remaining hold shortfall is mended with delay cells on the data pins,
which costs setup slack one for one. A duty cycle away from 50% comes off one
of the two margins. In scan shift the tester may change ``adc_data`` at the clk
edge itself, and the capture registers and FIFO rows take clk through the test
clock mux and the tree, about 2 ns later at the slow corner, so the shift
mode's hold sets the delay on the data pins. The functional setup slack of 5.75
ns + D pays for that delay.

7.2 Forwarded output clock
--------------------------

The output bytes are launched on the rising edge of clk_half. ``out_clk`` comes
from a register on the falling edge of clk that loads the inverted divider
state, so it rises 1.5 core periods (11.54 ns at 130 MHz) after each launch
edge. The board captures on the rising edge of ``out_clk`` with a setup of 7.7 ns and a
hold of 1.0 ns. The table below compares this phase with the usual
alternatives.

=========================================  =====================  ==================  =================
out_clk rising edge                        Setup at the board     Hold at the board   Worse margin
=========================================  =====================  ==================  =================
at the launch edge (edge-aligned)          15.38 - 7.7 = 7.68     0 - 1.0 = -1.0      -1.0
half a period after it (centre-aligned)    7.69 - 7.7 = -0.01     7.69 - 1.0 = 6.69   -0.01
1.5 core periods after it (chosen)         11.54 - 7.7 = 3.84     3.85 - 1.0 = 2.85   2.85
=========================================  =====================  ==================  =================

The figures are in nanoseconds at 130 MHz, before pad skew and derates. At
117.5 MHz the chosen phase leaves 5.07 ns and 3.26 ns. All ten east pads
are of one cell type (``sg13g2_IOPadOut16mA``) and drive the same 10 pF load,
so their delays largely cancel. The remaining skew between the clk_half path
(divider, clock mux, tree, output register) and the out_clk register is
measured on the generated clock at the port and comes off the 3.84 ns and
2.85 ns margins.

7.3 SPI
-------

``spi_mosi`` and ``spi_cs_n`` arrive up to 20 ns after the rising edge of
spi_sck and are sampled on the next rising edge, which leaves 30 ns of setup
at the pins at 20 MHz. ``spi_miso`` changes on the rising edge of spi_sck.
With an output delay of 25 ns, the path from the spi_sck pin through the clock
mux, the tree, the register and the output pad has 50 - 25 = 25 ns. A launch on
the falling edge would leave 25 - 25 = 0 ns, so the falling edge is not used.

A read has one dummy byte between the address and the data. It gives the read
request 8 SPI periods (400 ns, 47 core cycles) to cross into the clk domain,
read the register and return, against about 8 core cycles needed (three for
the synchronizer, four for the read and one for the data to settle).

8. Floorplan
============

8.1 Core and die size
---------------------

The core is square at 53% starting utilization, taken as standard-cell and
macro area over core area. The macro areas follow from the LEF sizes of the
PDK.

=====================================  ========================  =====  ===========
Macro                                  Size (um)                 Count  Area (um2)
=====================================  ========================  =====  ===========
RM_IHPSG13_1P_64x64_c2_bm_bist         784.48 x 64.36            2      100,978
RM_IHPSG13_1P_512x16_c2_bm_bist        236.80 x 191.34           2       90,619
RM_IHPSG13_1P_512x32_c2_bm_bist        416.64 x 191.34           2      159,440
Total                                                            6      351,037
=====================================  ========================  =====  ===========

The first synthesis at eight lanes (run synth1) gives 29,338 cells with
510,467 um2 of standard-cell area, against the 640,000 um2 planned. At 53%
the core needs (510,467 + 351,037) / 0.53 = 1,625,500 um2, a square of
1,275 um. The south edge must also hold u_coef_b (784.48 um), both
templates (236.8 um each), a 5 um gap between each two of them and a west
strip of at least 16 um, 1,284.08 um in all, and this sets the side. Rounded
up to the placement grid the core is 1,284.48 x 1,285.20 um, at 52.19%
utilization. The die adds the layers below on each side.

===================================  ==========
Layer from core to die edge          Width (um)
===================================  ==========
Core ring and clearance              60.8
I/O pad cell                         180
Bond pad                             70
Bond pad to die edge, seal ring      70
Total per side                       380.8
===================================  ==========

The die is therefore 2,046 um square. Between the corner cells each edge
offers 2,046 - 2 x (70 + 70 + 180) = 1,406 um, which holds the 15 pads of the
busiest edge (1,200 um) with 206 um left for fillers.

8.2 Pads
--------

The 64-lead ceramic package and the board keep the previous part's pinout, so
video enters on the west edge and leaves on the east edge. The pads per edge
are given below, and their order is given in the pad map.

=====  ========================================================  =============  ====
Edge   Signal pads                                               Supply pairs   Pads
=====  ========================================================  =============  ====
west   adc_clk, adc_data[7:0], adc_frame, adc_pixel              1 core, 1 I/O  15
east   out_clk, out_data[7:0], out_valid                         1 core, 1 I/O  14
north  clk, rst_n, spi_sck, spi_cs_n, spi_mosi, spi_miso, irq,   1 core, 1 I/O  15
       scan_en, test_mode, bist_done, bist_fail
south  none                                                      2 core, 1 I/O  6
=====  ========================================================  =============  ====

8.3 Regions
-----------

The macros block Metal1 to Metal4, and Metal5 runs horizontally, so no signal
can cross a macro vertically. Every macro therefore faces the logic that uses
it with its pin edge, across a channel of at least 100 um. Edges without pins
may abut, with 5 um between them, because the macros' wells reach their
edges and the rules want 3.2 um of p-well between n-buried-layer regions
(NBL.c). Every macro keeps a 10 um halo free of cells. The regions of the
floorplan are given below, with the origin at the lower left corner of the
1,284.48 x 1,285.20 um core. They keep the arrangement of the review's
floorplan for a 1,370 um core and take their sizes from the macros and the
synthesized cell count.

==============  ===============================  ==============================================================
Region          Position (um)                    Contents
==============  ===============================  ==============================================================
coef column     x 15.8 to 800.3                  u_coef_b at the south edge (MX, pins up, y 0 to 64.4), u_coef_a
                                                 above the lane band (R0, pins down, y 850.5 to 914.9)
lane band       x 15.8 to 800.3, y 64.4 to       lanes 0 to 3 under u_coef_a, lanes 4 to 7 over u_coef_b,
                850.5                            broadcast bus along the middle, entering from the west
west strip      x 0 to 15.8, y 0 to 914.9        adc_rx and input_fifo, next to the ADC pads
north-west      x 0 to 800.3, y 914.9 to         spi_target, reg_file, page_ctrl, bist_ctrl, clock_reset
                1,285.2
template row    x 805.4 to 1,284.2, y 0 to       u_tmpl_a and u_tmpl_b side by side, 5 um apart (MX, pins up)
                191.3
east centre     x 800.3 to 1,284.5, y 191.3 to   weighting, noise_monitor, result queue and out_tx, by the
                797.6                            east pads
weight pair     x 867.8 to 1,284.5, y 797.6 to   u_wgt_b (MX, pins up, y 797.6 to 988.9) and u_wgt_a at the
                1,285.2                          north edge (R0, pins down, y 1,092.4 to 1,283.8)
weight channel  x 867.8 to 1,284.5, y 988.9 to   capture registers and page select between the weight macros,
                1,092.4                          103.5 um
clock column    x 800.3 to 867.8, y 797.6 to     clk trunk from its north pad to the core centre, half its
                1,285.2                          sites kept free
==============  ===============================  ==============================================================

The west strip is narrower than the review's 80 um, because the lane band
keeps the width of the coefficient macros (784.5 um) and the south edge
must hold three macros. It holds adc_rx and input_fifo at about 34%.

Each lane's 16 coefficient bits leave its macro over the 196 um of macro width
that lies above or below that lane. The BIST collars are placed at their
macros. Each region's density was measured after global placement (run
place4), as standard-cell area over the row area that the region offers.

==============  ===========  ===========  ==========
Region          Rows (um2)   Cells (um2)  Density
==============  ===========  ===========  ==========
lane band       598,360      323,201      54.0%
west strip      12,966       4,429        34.2%
north-west      287,460      136,610      47.5%
east centre     282,491      138,923      49.2%
weight pair     33,073       16,464       49.8%
clock column    27,905       0            0.0%
==============  ===========  ===========  ==========

The lane band is the densest region, at 54% before the clock tree and
repair, which add 15 to 20% on this process. The clock column is kept free
of logic for the clock trunk. Placement as a whole reaches 58.8% of the core
after scan and repair.

8.4 Routing layers
------------------

Signals route on Metal1 to Metal5. TopMetal1 and TopMetal2 carry only the power
ring and grid.

9. Power
========

9.1 Supplies and grid
---------------------

The core runs at 1.2 V on VDD and VSS, and the I/O cells at 3.3 V on IOVDD and
IOVSS. ``VDDARRAY`` of every macro joins VDD. The core is fed from the five
core pad pairs (one each on the west, east and north edges, two on the south).
The static IR drop must stay within 3% of 1.2 V, 36 mV, on each rail, with the
pads as the only feed points.

The grid is given below. TopMetal2 lines wider than 5 um keep 5 um to any
neighbour that runs beside them for more than 50 um (rule TM2.bR), in the ring
and the straps as well.

=============  ==========  ===========  ==========  ======================================
Part           Layer       Direction    Width (um)  Spacing and pitch (um)
=============  ==========  ===========  ==========  ======================================
core ring      TopMetal1   vertical     10          VDD to VSS 6, 5 from the core
core ring      TopMetal2   horizontal   10          VDD to VSS 6, 5 from the core
straps         TopMetal1   vertical     5           75.6 per net
straps         TopMetal2   horizontal   5           75.6 per net
cell rails     Metal1      horizontal   0.44        3.78 (row height)
macro straps   Metal5      horizontal   2           20 per net, across the Metal4 supply
                                                    pins of every macro
=============  ==========  ===========  ==========  ======================================

The grid's resistance from the pads to the worst point of the core is
estimated below for one rail, with the sheet resistances of the PDK's
technology LEF (TopMetal1 0.021, TopMetal2 0.0145 and Metal1 0.135 ohm per
square) and the current I spread evenly over the core.

+----------------------------------------------------------------+----------------+
| Part                                                           | Drop           |
+================================================================+================+
| Ring, 10 um of TopMetal1 between two feed pads 1,500 um apart, | 0.103 ohm x I  |
| with 26% of the current fed from both ends (I R/8)             |                |
+----------------------------------------------------------------+----------------+
| Mesh of 5 um straps at 75.6 um pitch (0.32 ohm per square),    | 0.023 ohm x I  |
| centre of a square fed at its edge (0.074 I R)                 |                |
+----------------------------------------------------------------+----------------+
| Metal1 rails between straps 75.6 um apart                      | 0.001 ohm x I  |
+----------------------------------------------------------------+----------------+
| Total                                                          | 0.127 ohm x I  |
+----------------------------------------------------------------+----------------+

The grid thus keeps the drop within 36 mV up to a core current of about
0.28 A (0.34 W). The six macros draw about 11 mW in reads at the full input
rate, and 1.5 mW averaged over the workload run (run power2). The typical Liberty gives read energies of 39, 20 and 36 pJ for the
64x64, 512x16 and 512x32 macros. Each coefficient macro is read 100 M times
per second, and the template pair and the weight pair at most 50 M times per
second each. The standard-cell power is taken from the testbench's workload
activity after placement, and the static IR analysis of the sign-off run
measures the real drop. The ring carries most of the drop, so a wider ring is
the first remedy if the measured power comes close to this figure.

9.2 Power on the workload
-------------------------

The power figure of the chip is that of the testbench's workload run at the
typical corner in mode func. The workload loads the tables over SPI and then
sends whole frames at the bus's full rate, so video flows in about 15% of its
49,682 core cycles and the chip is idle or loading tables in the rest. In
release 1.1 the core drew 12.26 mW of the chip's 21.28 mW, and nine tenths of
it was clock and register power (run power1). The breakdown by unit and by
kind is made by ``scripts/power_breakdown.py`` from the sign-off's instance
power and activity.

A flip-flop whose clock runs in every cycle draws about 5 uW at its clock pin
whatever its data do, and its share of a free-running leaf buffer adds about
2 uW. Release 1.1 clocked 934 flip-flops in every cycle, 495 of which held
their value in nearly every cycle, through 154 free-running leaf buffers.
Release 1.2 moves these registers behind clock gates, so that the
free-running part of the clk tree shrinks to the gates, the macros and 44
registers that must see every edge. The result is given below (run
power2).

===========================  =================  =================
Part                         Release 1.1 (mW)   Release 1.2 (mW)
===========================  =================  =================
Clock buffers, gates, muxes  4.021              1.788
Register clock pins          5.333              1.299
Register data                1.533              1.551
Combinational logic          1.164              1.170
Macros (sign-off)            0.207              0.194
Core                         12.258             6.002
===========================  =================  =================

The sign-off's power analysis leaves out most of the macros' read energy
(run power1, section 6). Counted from the reads, the macros draw 1.63 mW
in release 1.1 and 1.50 mW in release 1.2, so the core draws 13.68 and
7.31 mW.

9.3 Clock gating
----------------

Every clock gate is the ``clock_gate`` wrapper around the PDK's
``sg13g2_slgcp_1``, with its test enable on ``scan_en`` (section 10.2). A
register behind a gate takes the same value as before in every cycle in
which a reader uses it. Control registers and flags load exactly as before,
so their gate's enable covers every cycle in which their next state differs
from their value, synchronous clears and one-cycle command pulses included.
Data registers whose readers qualify them with a valid bit (pipeline stages,
read capture registers) hold between uses. Asynchronous resets act with the
gate closed. A gate may stand behind another gate only where its enable
implies the other's, and every gate that BIST needs (the read capture gates
and the collars' gates) hangs on the free-running tree. Enables come from
registers or short decodes, never from macro read data or an arithmetic
path.

The gates of release 1.2 are listed below, with the share of the workload's
cycles in which each is open, taken from the activity of its gated clock
in the sign-off run.

=====================  ===========================  =========================================  ==================
Unit and gate          Registers behind it          Enable                                     Open in workload
=====================  ===========================  =========================================  ==================
noise_monitor          the whole unit: 1,272, with  monitor running, starting or draining,     0.06%
``u_unit_gate``        its 18 gates                 a flag to clear, a line start or a read
                                                    request, or reset
weighting              control, valid bits, read    a set in the hold buffer, reads to         10.1%
``u_unit_gate``        addresses and table write    issue, a valid stage, a table write
                       registers, with the stage,   pending, or reset
                       tag, write and accumulator
                       gates behind it
weighting stage gates  xc, difference and weight,   the valid bit of the stage that feeds      6.2%, result 1.6%
``u_channel_gate`` to  partial products, product,   each stage, and the pixel's last set for
``u_result_gate``      result                       the result
xtalk_array            sequencer, broadcast and     a sample to take while acquiring, a set    16.8%
``u_array_gate``       commit control (36), with    in broadcast or in the lanes, the hold
                       every lane gate behind it    buffer full, a coefficient write, a flag
                                                    to clear, or reset
xtalk_lane             stage_valid, stage_first,    a sample in the lane or a valid stage      14.5%
``u_stage_gate``       stage_last (14 a lane)
SRAM wrappers          read capture registers       a read of the macro at the edge before,    coefficients
``u_capture_gate``     (64, 64, 16, 16, 32 and 32)  functional or BIST (``read_done``)         12.4%, others 3.1%
reg_file               configuration, commands,     a bus request, a read stage, a command     3.3%
``u_bus_gate``         read pipeline and write      pulse to clear, or a table word waiting
                       buffer state (31)
reg_file               sticky flags and             a flag to set or clear, or BIST_DONE to    under 0.01%
``u_flag_gate``        ``bist_done_seen`` (14)      follow
page_ctrl              pages in flight, active      a set starting or retiring, a swap         0.8%
``u_page_gate``        page, swap state (9)         requested, pending or refused
spi_target             request flags of the clk     a new request toggle, or a request to      1.6%
``u_request_gate``     side (4)                     clear
out_tx                 queue write pointer and      a result to queue, or the overflow flag    1.6%
``u_pointer_gate``     overflow flag (6)
=====================  ===========================  =========================================  ==================

The registers that stay on the free-running tree are the synchronizers of
every crossing, the reset synchronizers, the clock divider and the
``out_clk`` register, the input FIFO's read pointers (which move with every
sample while the ADC streams, even with acquisition off), the array's
``pop_ready``, the six ``read_done`` registers, ``irq`` (which the clock
stage hangs ahead of the tree for the pin's output budget) and the three
BIST status registers. 44 registers remain, against 934 in release
1.1 (run power2).

9.4 Macro enables
-----------------

A macro is enabled only in the cycles whose read data are used, and writes
enable it only in the write cycle. The coefficient pair is read together in
the 32 broadcast cycles of a set, and each template macro once for each of
its eight channels of a set. A weight word holds the weights of an even and
an odd channel, and is read once, for the even channel. The odd channel
takes the same word from the capture register in the next cycle, since no
write can reach the set's page in between. In the workload run this gives
6,144 reads of each coefficient macro, 1,536 of each template macro and
1,536 of the active weight macro (3,072 in release 1.1), counted by
``make macro-reads``.

The read capture register at the macro's pins loads only at the edge after
a read. The macro's output changes only at an edge that reads, so the
register holds the word of the latest read, exactly as a free-running
capture register would. Its gate's enable, ``read_done``, is the registered
read of the macro, functional or BIST as ``A_BIST_EN`` selects. It takes no
reset, so that neither reset can stop a BIST run's reads from being
captured.

9.5 Clock tree
--------------

With the registers behind gates, the clk tree drives the 168 clock gates,
the macros' clock pins and the 44 registers that stay free. The tree
builder places each gate as a sink of the free tree and builds its branch
behind it, so a closed gate stops every buffer of its branch. The unit
gates sit high in the tree (the array's gate hangs on the trunk), and the
buffers that clock more than one unit number 59 (0.775 mW) against 123
(2.350 mW) in release 1.1. From release 1.8 the 32 spare clusters' gates
are sinks of the tree too (section 14.1), and the tree builder sizes every
buffer for its load except the leaves, which it builds from one cell.

Two offsets are designed into the tree and scheduled in the tree builder,
which is given a clock latency for each scheduled pin and builds it as
skew. The status registers (irq, bist_done, bist_fail) are scheduled 1.1 ns
ahead of the tree, so that their pads meet the 1.0 ns output budget into
10 pF at 130 MHz (section 6.5), and are listed in the sign-off
configuration as registers clocked apart for pin timing. Each
macro's clock pins are scheduled 0.5 ns ahead of the tree, so that they
lead the capture registers of their read data by 0.4 to 0.7 ns on the
routed wires (section 5.3). The balancing below moves the capture
registers with the rest of clk, so after each pass the leaf that drives an
SRAM clock pin alone is sized to bring the middle of the pin's lead nearest
0.55 ns. A pin whose lead then stays outside the window less 0.02 ns tries
the nets above its leaf, up to four, with the leaf sized again, and keeps
the one nearest 0.55 ns, since the builder can put an SRAM's leaf below
another leaf (run lay19). Where the extracted wires still put a capture
register outside the window, the ECO stage moves it to a nearby leaf of
the tree.

The falling-edge registers of the ADC bus take the input pad's falling
edge, 0.6 to 0.7 ns behind its rising edge at every corner, on an
inverter high in adc_clk's tree, and the tree cannot clock them sooner.
Sign-off holds registers on a clock's ports within 0.6 ns of its mean
arrival, so a delay cell is put ahead of the rising-edge branches that
share that inverter's net, which moves the mean towards them (0.43 ns
behind the mean at the fast corner, run grade2).

``out_clk_q`` takes clk's falling edge, which the clk pad passes about
1.1 ns after the rising edge at the slow corner. The clock stage hangs it,
with its inverter, on the net of the tree where the lag of ``out_clk``
behind the bytes at the pins is least at both corners. With delays the
lag is 1.457 to 1.491 core periods at the slow corner and 1.526 to 1.571
at the fast one (run tsim2), against 1.577 to 1.599 in release 1.4; the
bytes' own rise and fall through the output pads spread it by up to 0.045
periods.

The builder is given a skew bound of 0.15 ns. The plain registers of clk,
those with no designed offset, spread over 0.304 ns at the slow corner in
release 1.5 (run grade3), 0.330 ns in release 1.2 (run power2). Run cts2
traced that spread to the builder's leaf sizing, where a leaf's delay
followed its load, and to whole gated branches that the builder placed
early or late, and showed that a repair of the routed tree could not
remove it. From release 1.8 the tree is built in three steps, each judged
on the clock stage's arrival report before the layout runs (run cts3):

=====================  ================================================  ==============
Step                   Action                                            Where
=====================  ================================================  ==============
one leaf cell          the builder makes every leaf sg13g2_buf_8, so a   tree builder
                       leaf's delay no longer follows the size that it
                       picks for the leaf's load; balancing then sizes
                       some of them
slew of the ungated    each buffer of the ungated tree whose output      clock stage,
tree                   slew exceeds 0.15 ns takes the smallest larger    before and
                       size that meets it, since the balance hangs       after the
                       gates on the net above their own; the buffers     balance
                       behind the gates keep the balance's sizes
branch balance         against the median arrival of clk: each free      clock stage,
                       register on a leaf of its own joins a leaf        two passes
                       nearby; each clock gate, the outer ones first,
                       is hung on its net or the one above, and the
                       first buffer behind it is sized, so that the
                       registers behind it arrive nearest the median;
                       each leaf of plain registers is sized the same
                       way; a register still 0.03 ns away moves to a
                       net of its branch nearby
balance on the         the gates' first buffers and the leaves are       route stage,
global routes          sized once more on the global routes' wires,      before repair
                       against the 80th percentile, since sizing slows
                       a branch more easily than it speeds one up, and
                       the pass is undone where it widens the spread;
                       the SRAMs' leaves are sized to keep their lead
=====================  ================================================  ==============

On the extracted wires of release 1.9 (run lay19d) the plain registers of
clk spread over 0.297 ns at the slow corner and 0.108 ns at the fast one,
against 0.217 and 0.102 ns in release 1.8, and adc_clk over 0.200 ns against
0.137 ns, whose 16 FIFO row gates now take the low byte. The bound of 0.15
ns is missed for both and stays open. What limits it is the estimate that
the clock stage balances on: routing moves whole branches by up to 0.05 ns
against it (a deviation of 0.026 ns over the branches in release 1.8), and
the free registers' long wires by up to 0.13 ns. The gates that the balance
hangs on the nets above their own also load the builder's buffers, which the
slew sizing offsets only in part. Estimates from the extraction rules did
not converge, and a balance on the extracted wires would be the repair of
the routed tree that run cts2 ruled out (runs/cts3_balanced_tree.rst,
runs/lay19_tree_slew.rst). The tree has 1,187 buffers on clock nets, and the
clock power on the workload is 2.635 mW (run rec19d), within the core power
goal.

10. Test
========

10.1 Scan
---------

Every flip-flop is a scan flop in one of eight chains. Chain i is shifted in on
``adc_data[i]`` and out on ``out_data[i]``. The last flop of chain i is bit i
of out_tx's output register, so no output multiplexer is needed. The chains
are inserted by the flow, with the flop swap after the floorplan and the
stitching by location after a first global placement. The longest chain may be
at most 5% longer than the shortest. Falling-edge registers (the ADC high byte
and strobe capture, the out_clk register) come first in their chains. A
falling-edge flop placed after a rising-edge flop would take the bit that the
rising-edge flop has just loaded, and the chain would lose a bit.

Shift runs at 25 MHz (40 ns) with ``test_mode`` and ``scan_en`` high. In test
mode every domain is clocked from clk and every reset comes straight from
``rst_n``. The SRAM macros are not in the chains, but their capture registers
are.

10.2 Clock gates
----------------

Registers that hold their value while their unit is idle are clocked through
the ``clock_gate`` wrapper, which holds the PDK's integrated clock gate
``sg13g2_slgcp_1``, 168 of them in release 1.2 (section 9.3). Its test
enable is ``scan_en``, so every gate, a nested one included, is open during
shift, and in capture each gate's enable comes from scanned registers.

10.3 Memory BIST
----------------

March C- (10N) runs on all six macros at once through their BIST ports, at
the core clock of up to 130 MHz, with solid backgrounds of 0 and 1. Each of
the ten operations per word takes one cycle, so the 512-word macros take
10 x 512 = 5,120 cycles (39.4 us at 130 MHz) and the 64-word macros 640
cycles. A few cycles of entry, exit and
read latency are added, which stays well under the 6,000-cycle target.
``A_MEN`` and ``A_BIST_MEN`` are held low for a cycle on each side of every
``A_BIST_EN`` edge, as the macros require.

BIST starts only with acquisition disabled and the data path idle. While it
runs, acquisition enable, table writes and swaps are refused and flagged. BIST
overwrites every table. Its result appears on ``bist_done`` and ``bist_fail``
and per macro in a register.

11. Sizing
==========

The lane count ``LANES`` sets the size of the design, and the plan is
``LANES`` = 8. Sixteen lanes would need a 256-bit coefficient word, which two
64x64 macros cannot deliver, and four lanes would sustain only
117.5 MHz x 4 / 16 = 29.4 M samples/s, below the bus rate. The first
synthesis at eight lanes gives 29,338 cells, pads included, of which 5,675
are registers, close to the planned 31,000. ``LANES`` = 8 therefore stands.
The units contribute as below (cells after synthesis).

===============  ======
Unit             Cells
===============  ======
xtalk_array      16,029
noise_monitor    5,208
weighting        3,756
bist_ctrl        1,286
out_tx           1,140
input_fifo       807
reg_file         556
spi_target       324
===============  ======

12. Verification
================

The bit-exact reference model and the self-checking testbench are written from
this specification and the interface document. The testbench's workload run
sends whole frames at the full bus rate and measures the throughput and the
latency. The sign-off level is ``ternion``. The project's own scripts cover
what the sign-off run does not measure: scan shift through every chain, BIST
on every macro at gate level, chain balance, macro path slack, the March C-
cycle count, the floorplan and scan targets, rule TM2.bR, and a four-state
simulation in which no control output is unknown after reset.

12.1 Timing simulation
----------------------

The routed netlist is also simulated with delays. The final layout's
extracted parasitics give an SDF file at the slow and at the fast corner,
each written in a timing session of its own, which is annotated on the
final netlist. The PDK's cell models run with their specify blocks and the
SRAM models with their timing. Every timing check is on and drives its
notifier, so a violated check of a register or clock gate makes its output
unknown (X). The SRAM models' notifiers reach no memory, so their checks
only report. Every register starts at X.

A run with delays holds the chip to its specified timing. It drives each
input within the rating that the interface specification gives it and
samples each output inside the window given there. A stimulus beyond a
rating (the swaps run's SPI burst at 4 ns, the strobes run's adc_clk at 10
ns) stays in the zero-delay runs of the testbench, with all its checks, and
is left out with delays, which the testbench's log states. So is the
saturation run's monitor case, whose 2.6 ms of input outlast the time-out of
a timing run. Its flags are checked in the testbench's RTL and netlist runs
without delays. The testbench's pin rating check fails a run with delays at
any drive beyond a rating (interface sections 1, 2.1, 4.4, 9.2 and 11). The
ratings are kept once, in tb/pin_ratings_pkg.sv.

The runs are listed below. Each runs at the slow and at the fast corner, at
the core period of the grade (7.6923 ns) unless stated.

==================================  =============================================
Run                                 Passes when
==================================  =============================================
Chip testbench runs of design.json  the testbench passes (workload, resets_spi,
                                    resets_data, bist, monitor, spi, strobes,
                                    sets64, swaps, saturation)
BIST with a stuck cell in each      BIST fails on that macro alone
macro
test_mode at 40 ns                  the testbench passes, at test mode's rated
                                    period (interface section 11)
Scan shift through every chain      every chain shifts its pattern, at 40 ns
Workload and resets_data at         the testbench passes (117.5 MHz part)
8.5106 ns
==================================  =============================================

Every run is also held to the rules below, and fails on any of them.

* Every timed instance of the netlist is annotated, as the simulator's
  annotation count shows, and the count of negative-limit windows that it
  cannot meet equals the number of SRAMs whose limits cross (their setup
  limits are then taken as zero, a wider window).
* A timing violation fails the run unless a row of
  constraints/timing_sim_allow.tsv allows it. The rows allow any check
  during power-up (before ``rst_n`` first rises at the pin) and any check
  but an SRAM's while ``rst_n`` is low. Those violations may make X. Four
  narrower rows allow setup and hold on D of a register while its own
  reset pin is low (as when the soft reset clears the adc_clk side at any
  phase of adc_clk, a crossing that the constraints leave to this rule),
  setup and hold on GATE of the input FIFO's row clock gates and on D of
  its rows while the adc_clk side's reset synchronizer is cleared (their
  enables and the high byte come from registers that it clears), and the
  width of clock pins in the 20 ns after ``test_mode`` switches every
  clock mux. Each row gives its reason. No row covers a stimulus beyond a
  rating, since no run with delays drives one.
* 100 ns after each rise of ``rst_n``, each release of the adc_clk side's
  reset and each end of the data path reset, every register that a reset
  clears, the latch of every clock gate and every chip output is known.
  This is two adc_clk periods beyond the three clock edges within which
  each domain leaves reset (interface, section 9.2). Registers without a
  reset (data path pipelines, sums and tables) are known once they are
  written, and an X in them must never reach an output, which the
  testbench's checks of every result and of out_valid show.
* ``scan_en`` keeps one level from the first rise of ``rst_n`` to the end of
  the run, the level that the run's SDF assumes (below), and ``test_mode``
  changes only in the test_mode runs.
* The report holds the testbench's counts of checked ``out_clk`` rises and
  compared results, and fails when no rise was checked.

The checks below are turned off, because the design expects them to be
violated. Each is named by instance in constraints/timing_sim_off.tsv with
its reason, and scripts/sync_off_check.py holds that list to the
synchronizer wrappers of the RTL, so a synchronizer missing from it fails.

* Setup and hold on D of the first register of each two-flop synchronizer.
  Its input comes from another clock domain at any phase, and the second
  register takes its output a whole period later.
* Recovery and removal on RESET_B of both stages of each reset
  synchronizer, whose clear is released at any phase of its clock. Both
  stages hold 0 at the release, so the reset ends whole periods later either
  way.

The PDK's scan flops check SCD whatever SCE is, and D whatever SCE is, and
its clock gates check GATE whatever their test enable is. The simulator
applies an SDF condition (COND, SCOND or CCOND) only to a check whose model
holds the same condition, so it cannot add one. The condition is therefore
given through the SDF of each run: a run that holds ``scan_en`` low has the
SCD checks of every scan flop turned off, and the scan shift run, which
holds it high, has the D checks of every scan flop and the GATE checks of
every clock gate turned off. The rule on ``scan_en`` above makes this
equal to a check conditioned on SCE.

The chip testbench learns from a plusarg that it runs with delays, and
checks the output bus at the pins against interface section 3.3. Every
change of ``out_data`` and ``out_valid`` must come at least 7.7 ns before
the next rise of ``out_clk`` and at least 1.0 ns after the rise before it,
and the run prints the least of each. In zero-delay runs the testbench
checks instead that ``out_clk`` rises 1.5 core periods, within 0.02, after
the bytes change. A run whose plusarg disagrees with the delays that it
measures fails.

The following bad inputs must each fail: an SDF with one register-to-register
delay raised past the period, an SDF without an SRAM's read paths or one
BIST read path, a run with one instance counted as left without delays, a
run stopped by its time limit, the synchronizer list without one register,
an SDF that puts one data register's D inside its hold window, a run with
a reset register and a clock gate's latch forced to X after reset, a run's
verdict with an SRAM violation added while ``rst_n`` is low, with one
negative-limit window too many or without the output bus's counts, an SDF
with ``out_clk``'s pad delay raised until the host's hold is broken, an SDF
with one byte's pad delay raised until its setup is broken, a zero-delay
run with ``+delays``, a timing run without it, a zero-delay gate-level
run with ``out_clk_q`` on the other edge of clk, and the test_mode run with
delays at 7.6923 ns, under test mode's rated period. The pin rating check
is run on its own on inputs within every rating and on one input beyond
each (tb/pin_rating_check_tb.sv).

13. Functional ECO
==================

Release 1.1 adds the SAT flag (section 3.3) to the routed and filled layout of
release 1.0 as a functional ECO. The RTL and testbench of release 1.0 stay in
rtl/, model/ and tb/, so that make still rebuilds the release 1.0 layout. The
change stands as patches in eco/, which make applies to a copy
(``make eco-source``). The copy is synthesized with the same script.

The registers that differ are found by comparing the two synthesized
netlists. Registers, clock gates, pads, macros and the cells that the RTL
places itself keep their names in both, and they bound the combinational
cones. Both netlists are simulated bit-parallel on 8,192 random words, drawn
from each boundary's name, so that a register whose next state has other
words in the new netlist is changed. The cone of each changed register is
copied gate by gate, and a net whose words equal those of a net of the start
netlist is taken from the routed layout instead, if the gate that drives it
is still there. Nets whose words are nearly constant are never matched. The
figures are given below.

=============================  ======
Item                           Count
=============================  ======
New registers                  54
Changed registers (out_data)   1
Gates copied                   52
Start nets reused              59
Start cells swept as dead      3
=============================  ======

The patch stage (``make patch``) then works on the final database of
release 1.0 as follows.

1. Fill cells are removed, and the new cells are added under the names that
   the new netlist gives the registers.
2. Each new cell is placed at the mean of the cells that it connects to, and
   the detailed placer moves it to free sites nearby while every start cell
   is locked.
3. A new register is clocked below the clock gate or clock root that the
   new netlist gives it, found by name. Of that gate's leaves, it joins the
   nearest one that clocks flops alone and holds fewer than eight sinks.
   Where every leaf of the gate holds eight, a new leaf buffer of the
   siblings' master is added on a buffer-driven net of the gate's tree with
   room (two buffers in release 1.1). The register takes the scan enable net
   of the nearest start register. The sign-off's equivalence checks compare
   every register's clock source and prove clock gates as enables, so a
   register below the wrong gate fails them.
4. Each new register is inserted in the scan chain whose nearest register
   has a successor on the same clock root and edge. No chain may grow more
   than half of the 5% balance target beyond the shortest chain.
5. Only the nets that a new cell touches or that lost a pin are routed
   again. Fill cells are placed again, and the layout is extracted.

The ECO stage of the release 1.0 flow and its final stage then run unchanged
on the patched database. Equivalence of the patched netlist with the new
synthesized netlist and with the new RTL is proved at sign-off, so the
random comparison only decides what is patched.

14. Spare cells and metal-only changes
======================================

14.1 Spare cells
----------------

From release 1.3 the layout carries clusters of spare cells, so that a later
change of function can be made on the metal and via masks alone while every
base mask is reused. Each cluster holds the 20 cells below. The mix follows
the cells that the synthesized netlist uses most, with a scan flop that has a
reset, the clock gate of the design, a MUX2 for selections, a buffer for
long new nets and, from release 1.8, a delay cell for each shift path of a
spare flop.

=============  ====================  ===========  ==========================
Kind           Cell                  Per cluster  Same cell in the netlist
=============  ====================  ===========  ==========================
gate           sg13g2_slgcp_1        1            every clock gate
flop           sg13g2_sdfrbpq_1      2            5,684 flops
inv            sg13g2_inv_1          2            1,961
nand2          sg13g2_nand2_1        2            2,376
nor2           sg13g2_nor2_1         2            2,062
a21oi          sg13g2_a21oi_1        1            1,514
o21ai          sg13g2_o21ai_1        1            2,488
a22oi          sg13g2_a22oi_1        1            3,503
xor2           sg13g2_xor2_1         1            947
xnor2          sg13g2_xnor2_1        1            1,939
mux2           sg13g2_mux2_1         1            7 (sg13g2_mux2_2)
buf            sg13g2_buf_2          1            669
delay          sg13g2_dlygate4sd1_1  4            10 (hold repair)
=============  ====================  ===========  ==========================

The clusters stand on a grid of 6 by 6 over the core, with a pitch of 214 um,
one in the middle of each grid cell. A cluster whose box (30 by 15 um) would
come within 15 um of a macro is moved up or down inside its grid cell to the
nearest clear place, and dropped where there is none, which leaves 32
clusters. This gives 640 spare cells, 2.2% of the 29,059 logic cells of the
netlist, and 160 tie cells. A cluster takes 341 um2 of spares and 36 um2 of
tie cells, so the clusters take 12,076 um2, 2.4% of the synthesized cell
area (510,467 um2). Release 1.8 added the 128 delay cells (1,858 um2) to the
512 spares of release 1.3. The clusters by region are given below.

=============  ========  ===========  ===========  ===================
Region         Clusters  Spare flops  Clock gates  Other spare cells
=============  ========  ===========  ===========  ===================
lane band      16        32           16           272
north-west     8         16           8            136
east centre    6         12           6            102
weight pair    2         4            2            34
=============  ========  ===========  ===========  ===================

A correction of control logic, the usual case for a metal-only change, takes
a few gates to a few tens of gates, which the clusters around the logic hold
several times over. A change of the size of release 1.1's (52 gates and 54
registers, most of them in the east centre under their own clock gates)
exceeds what one region holds, and remains an ECO with new cells
(section 13).

The spares are inserted at their cluster centres after global placement and
legalized by the detailed placer among the logic. Every register of the core
then lies within 214 um (x plus y) of a cluster centre, 103 um on average.
With the flow's wire values (2.1 ohm and 0.17 fF per um), a net of that length
loads a spare with about 40 fF and adds about 0.15 ns at the slow corner,
against the 7.69 ns period of the 130 MHz core clock.

Every input of a combinational spare is tied low through the cluster's
sg13g2_tielo cells, at most 8 inputs to a tie cell (the library's fanout
limit), and every output is left open. With static inputs a spare draws only
leakage. Spares and tie cells are marked dont_touch, so that repair neither
sizes, buffers nor removes them. The flops and the clock gate are left free,
because the clock tree builder connects them.

The two flops of a cluster take their clock from the cluster's clock gate.
From release 1.8 the gate's CLK is on the clk net before the tree is built,
its GATE is tied low and its SCE is on ``scan_en``, so the tree builder
builds each cluster's gate as a sink of clk, and the gate opens only in scan
shift. The flops' RESET_B is on the core reset (the reset of BIST_DONE's
register, released by the clk domain's synchronizer), SCE on ``scan_en``,
and D and SCD are tied low. The base therefore times the spare flops in the
shift mode, where its hold repair and the sign-off treat their SCE paths
like those of every scan flop, and a change that enables a gate has its
flops timed in every mode. In func and bist the gate stays closed, so the
balance of section 9.5, which reads the func arrivals, does not see the
spare flops; in the shift mode they arrive 0.174 ns early to 0.027 ns late
against clk's mean (design review V26). In the shift mode the worst hold
slack at SCE over the 64 spare flops is +1.110 ns at the slow corner and
+0.482 ns at the fast one (run lay18, extracted wires,
build/ternion/eco/spare_enable_hold.rpt). The gates' latches take every clk
edge, so the 32 gates and their leaves draw about 0.74 mW at the slow corner
with every edge counted (design review V23); their share of the clock power
on the workload is counted in section 9.5. The flops stay out of the scan
chains, so the chains and their balance (section 10.1) do not depend on the
spares.

Each flop has two delay cells of its own, with their inputs tied and their
outputs open: cells 2n and 2n+1 of a cluster serve its flop n. A change that
takes the flop into a chain passes both of its shift paths through them
(rule Scan below), so their hold rests on the cell's delay, about 0.12 ns at
the fast corner, and not on how the clock arrives at the chain's flops.

A flop taken into use gets its D from the new logic. The cluster's gate
keeps its CLK and gets its GATE from a spare inverter whose input stays on
the tie net, for a register on the free-running clk, or from the enable of
the clock gate that the register sits behind, for a register behind one of
the design's clock gates on clk. A register behind two gates is refused. The
two flops of a cluster share that enable. RESET_B moves to the reset of the
register's unit (the data path reset in every unit that the soft reset
clears). The flop joins a chain between two rising-edge flops of the clk
domain that follow each other, neither of them the last of its chain: the
predecessor's Q drives the flop's first delay cell, whose output takes the
flop's SCD off its tie, and the flop's Q drives its second delay cell, whose
output takes the successor's SCD. No cell is added for any of this.

From release 1.4 the metal-only stage makes these connections itself, as
listed below. A register of the changed RTL that the base lacks must be a
flop with an asynchronous reset, and its D cone is copied from the new
netlist and proved as any changed pin (section 14.3).

===============  ==========================================================
Connection       Rule of the stage
===============  ==========================================================
Flop             the free spare flop nearest the mean of the combinational
                 nets that the D cone reads, or of its registers where it
                 reads none, within the reach. A cluster that the change
                 already clocks is taken first where it is in reach.
Clock gate CLK   kept on the leaf of the clk tree that the base gave it,
                 so no clock net changes; a cluster serves only registers
                 of clk
Clock gate GATE  a new net from the nearest free spare inverter, whose
                 input stays on its tie, or the net that enables the
                 register's own clock gate
RESET_B          the nearest net with fewer than eight loads of the reset
                 tree that the register's reset comes from in the new
                 netlist (rst_dp_n from u_clock_reset for the monitor)
Scan             the pair of chain neighbours on the cluster gate's clock
                 root within twice the reach with the least wire, every
                 chain kept within 5%, joined through the flop's two delay
                 cells
===============  ==========================================================

The stage writes the chain list of the change beside its plan
(build/ternion_eco/spare/scan_chains.txt), which the chain trace and the
scan-shift check of the changed chip read. Run spare5 found that the
nearest leaf net can be a leaf of registers. The cluster's gate then adds
its delay to that leaf's arrival (0.08 ns fast, 0.20 ns slow), and the
scan enable, which no spare was timed on before, reaches the flops too
early for hold in the shift mode (runs/spare5_registered.rst, section 4).
Release 1.8 removes the cause in the base: the gate is a balanced sink of
the tree and the flops' SCE paths are repaired and signed off with the
chip, so a change touches neither the clock nor the scan enable, and the
delay cells cover the two new shift paths at every cluster. The rule is
shown on a registered change in runs/spare10_registered.rst.

A spare is found by name and by place. Each is named
spare_c<column>_r<row>_<kind><n> (spare_c3_r2_nand2_1), and each tie cell
spare_c<column>_r<row>_tie<n>. The place and final stages write spares.tsv
beside their database, with every spare and tie cell, its master, its centre
and the net on each pin.

14.2 The end of a monitor run
-----------------------------

Release 1.3 ends a monitor run with the last set of the last overscan pixel
of its last line, as interface section 6.4 states, and so closes review
finding M1. The change is made for the spare cells. As first written it
adds no register and keeps every register's name and the monitor's state
encoding.

The crosstalk array gives the monitor one new signal, which tells whether
the pixel after the one that last completed is an overscan pixel of the same
line. While the next pixel is in progress it is that pixel's overscan bit
with its line start bit clear, and between pixels it is the overscan test of
the next column with that column's line start clear. Both terms are 0 once
acquisition has stopped, and the line start term makes a line whose last
columns are overscan end at its last column, also where its first column is
overscan too. This takes a few spares on existing nets. The monitor leaves
ACCUMULATE for DRAIN, besides the existing end terms, when in its last line
it accepts the sample of the last set of a pixel and that signal is 0, or
when acquisition is stopped and the data path is idle. The sample is accepted in
the same cycle, and DRAIN waits for the engine as before.

The change did not fit the spares. The crosstalk array's pixel state lies
south of u_coef_a and the noise monitor's state and line compare north of
it, the base has the run end and column logic only merged with other
terms, and the cone of 24 gates maps onto 33 to 38 spares, more than the
three clusters north of the macro within reach hold. With a wider reach
it missed setup by 0.544 ns at best (runs spare2 to spare4). A base that
carried the decision in the set tag (a last-overscan bit in place of
overscan_first, which no unit reads) would take it as a change of a few
gates at the monitor.

A fourth attempt took the change into the RTL and registered the
monitor's two run-end inputs (``following_held`` and ``idle_held``) on the
free-running clock with the data path reset, so that each crossing of the
macro has a whole cycle. In run spare5 the stage mapped the two registers
onto spare_c3_r4_flop0, beside the column compare, which lies north of
u_coef_a at about (1,145, 1,342) um, and onto spare_c3_r3_flop0 south of it,
and the cone onto 36 more spares in nine clusters, with one spare buffer
on the idle term's way round the macro's east end. It routed clean with
117 nets rerouted and only the metal and via masks up to Via4 changed,
and the sign-off's equivalence and frozen checks passed. Setup through the
spares met by +0.971 ns at the slow corner, but hold in the shift mode
missed at the clocked spare flops' scan enable, by 0.068 ns at the flow's
fast corner and by 0.133 ns in the sign-off (section 14.1). The change was
therefore not made on the metal masks.

Release 1.4 makes the change on all layers instead, and lays the chip out
again with the same spare plan, pad ring, pinout and outline (run tag1).
The set tag carries last_overscan in place of overscan_first, set by the
array with the pixel state, and the monitor ends the run on the
MON_CHANNEL sample of a set tagged last and last_overscan. A later change of the run end rests on the
monitor's own tag register, and the stand-in change of
runs/tag1_layout.rst, section 7, took 4 spares within 65 um of it.

14.3 Mapping of a change
------------------------

The routed netlist of the base is compared with the synthesized netlist of
the changed RTL by the random simulation of section 13, with the hold delay
cells taken as buffers. Half of the random words are drawn evenly, a
quarter mostly 0 and a quarter mostly 1, so that wide idle and decode terms
take both values. The register pins whose words differ are the changed
pins. A net of the routed netlist can mend a group of them where, driven
by a new function, it gives every changed pin behind it its new words and
leaves every other register pin that it reaches as it was. Each pattern
then asks that net for 0, for 1, or for either. The new function can
replace the net's driver, or keep it and join the old words with one gate
behind it: OR where the change only adds ones, AND where it only takes
ones away, and XOR anywhere. A net of the new netlist that agrees with the
asks, its complement, or such a net joined with a routed net by AND or OR,
is copied back to nets that the base already carries, except nets behind
the mended one.

The random words only find the ways. Each way, cheapest first, is proved
before it is taken: the miter of the patched cones and the new netlist's
cones, from the boundary, at the changed pins and at every other pin that
the mended net reaches, is built by synthesis with proof and must come out
as a constant 0. Pins whose cones share only logic that the change leaves
alone, such as a bus decode, find no one net that mends them all. From
release 1.8 each such pin then takes the cheapest way at a net of its own,
and the ways are proved together, and again without each pin's way in
turn, since a pin behind two mended nets needs none of its own. The
changed pins are copied one by one where no way is proved, and without
reused nets where that copy is not proved either. The registered stand-in
change of release 1.8 copies 7 gates this way, against 124 pin by pin
(run spare10).

Synthesis then maps the copied cone onto the masters of the base's
combinational spares (section 14.1). The cone falls into parts that share
no gate, one for each group of outputs, and each part is mapped on its own.
Each master is priced by how few of it lie within reach of the part, so
that the mapping takes the types that the clusters there hold most of.

Wire lengths are taken round the macros, since no wire of a change crosses
one (section 8.3): on a grid of 10 um with every macro blocked, and never
shorter than x plus y. Each mapped gate takes the free spare of its type
with the least wire to the pins that it connects to, where no wire is
longer than twice the reach, gates with the shortest wires first, and the
gates then move to free spares or swap with gates of their type wherever
that shortens their wires. The pins that place a gate are chosen as
follows.

* A start net that is not a register output counts at the pin of its
  wire, driver or load, that lies nearest the cone's ends behind the gate,
  since the router runs the new branch from there.
* A gate that reads register outputs alone is placed by those registers,
  and at the cone's ends where no spare of its type is in reach there. Its
  output is a new net, which can take spare buffers, and the spares at the
  end are kept for the late logic.
* The sinks of the cone and the nets that it drives anew count at their
  loads.

An inverter with no spare inverter in reach takes a spare NAND2 or NOR2
with both inputs on its net. A type that runs short costs four times as
much in its part at the next mapping, and the stage fails, naming the type
and the place, where an inverter or a buffer runs short, since every
mapping needs them. The reach follows from the core clock, as the table
below shows. A mapped gate lengthens each net that it drives by up to
twice the reach, and the weakest spare then spends about a ninth of the core
period on that wire. Every register of the base lies within 214 um of a
cluster centre, inside the reach.

====================================================  ================
Item                                                  Value
====================================================  ================
Core clock period                                     7.69 ns
Weakest spare drive, slow corner (o21ai_1, fall)      10.6 ns/pF
Wire capacitance (platform, signal)                   0.173 fF/um
Wire added at the reach, twice 230 um                 460 um, 80 fF
Delay added to the weakest spare                      0.85 ns, 11%
====================================================  ================

A new net longer than 460 um, twice the reach, takes spare buffers
(sg13g2_buf_2) of the clusters on its way, each within 460 um of the
driver before it and each taking the loads that lie nearer to it than to
that driver. The stage fails, naming the net, where no free buffer lies on
the way. The length keeps every new net within the wire that the table
allows a mapped gate, for the reasons given below, at the slow corner with
0.33 ns at the input and the flow's wire values (section 14.1).

==================================================  ===================
Item at 460 um (80 fF wire, 5 fF of pins)           Value
==================================================  ===================
o21ai_1 rise delay and transition                   1.12 ns, 1.29 ns
sg13g2_sdfrbpq_1 Q rise delay and transition        0.79 ns, 0.55 ns
sg13g2_buf_2 rise delay and transition              0.41 ns, 0.28 ns
Wire delay, 0.5 x 966 ohm x 80 fF                   0.04 ns
Library transition limit                            2.51 ns
==================================================  ===================

The weakest spare stays at half the library's transition limit, and its
delay at about a tenth of the period, as within the reach.

The final stage times the result at both corners in every mode. It fails
on negative slack through the used spares, and on a worst slack below the
base's own where that is below zero, since the flow times the forwarded
clock out_clk a little below the sign-off. The paths through the spares
include those that end at the inputs of spare flops in use. Each corner is
then timed again alone, in a run with only its libraries and its
extracted wires (flow/ternion/spare_timing.tcl), which reports the slack
through the spares in every mode, the worst paths and the clock arrival of
each new flop against its leaf net and the crosstalk array's pixel
registers, and fails on negative slack through the spares. A repair could
only take more spares, and the stage makes none.

Gates whose outputs drive nothing after the change are left in place. Their
inputs go to the nearest spare ties with room, their outputs to no net, and
their antenna diodes leave the dead nets. The spare list of the change,
``build/ternion_eco/final/spares.tsv``, is the base's list with the pins as
the change leaves them, followed by the dead cells as new spares.

The counts of the two patches of run spare2 and of the registered change
of run spare5 on the base are given below.

=====================================  =================  =================  ====================
Patch                                  Stand-in           Monitor end (M1)   Registered M1
=====================================  =================  =================  ====================
Changed register pins                  9                  1                  3, two of them new
                                                                             registers
Gates copied, as proved                7, new driver      24 and an AND      19 and an AND
Spares after mapping                   9                  38 at 350 um       36, 2 flops, 2 gates,
                                                                             2 enables, 1 buffer
                                                                             at 230 um
Dead cells tied                        1                  0                  0
Result                                 passes             see run spare2     hold -0.068 ns, see
                                                                             run spare5
=====================================  =================  =================  ====================

14.4 Routing of a change
------------------------

The router reads the base's final DEF, since holding wires as special nets
is known to crash it on a database read from an .odb. The spare pins, the
moved pins and the dead cells are rewired, and every net that gains or loses a pin is a
touched net and loses its wires. Every other net is made special, with each
shape of its wire as a special box, so that the router takes it as fixed
metal. The touched nets are then routed globally and in detail on Metal1 to
Metal3 alone. Where the router cannot close beside a held wire, the held
nets that it names are released and routed with the touched nets, in at
most three rounds. Where a violation names no held net, as against a
cell's own pin, the held nets with metal within a micron of it are
released, and a later round draws the router's choices with a seed of its
own.

The routed nets are taken into the base's DEF text by
``scripts/def_splice.py``, so that every other net keeps its wiring byte
for byte, and the final stage writes the database, the netlists and the
parasitics from that DEF. It fails on any routing violation, antenna
violation or open supply pin.

A net that only gains a pin is routed again in full, so its old wire on
Metal4 and Metal5 is removed. Keeping such a wire and routing only the new
branch was tried with the old wire as special boxes of the same net. The
router did not connect to it and left 25 violations after two rounds of
ten minutes in all, so that way was not kept.

14.5 Masks and fill
-------------------

``scripts/layout_compare.py`` compares the base's final DEF with the
change's. It counts the cells added, removed, resized and moved, the pins
and supply nets that changed and the nets rerouted, and lists every mask
layer whose wires or vias differ. Any change to a cell, a pin or a supply
net fails the stage. ``make check-spare-fill`` then streams both layouts
with ``scripts/gds_merge.py`` and compares the two GDS files layer by
layer, drawn shapes and fill apart. The fill is drawn again from each DEF,
so the fill of a changed layer is redrawn around its new wires. Every layer
that the DEF comparison does not list, and its fill, must equal the base's.
In run spare2 Activ, GatPoly, TopMetal1 and TopMetal2 and their fill came
out identical, and the fill of Metal2 to Metal5 was redrawn.

14.6 Targets
------------

The targets below make and check a metal-only change.

===============================  ==============================================
Target                           Result
===============================  ==============================================
``make spare-eco``               build/ternion_eco/final: database, DEF,
                                 netlists, parasitics, spare list and change
                                 report; the chain list of the change in
                                 build/ternion_eco/spare; the slack of each
                                 corner in build/ternion_eco/timing_slow and
                                 timing_fast
``make spare-eco-bad``           the mapping with no spare inverter in the
                                 list must fail and name it, the mapping with
                                 no spare flop must fail and name the new
                                 register, the mapping must fail on a new
                                 net with no buffer on its way at a buffer
                                 length of 40 um and on a chain list with a
                                 flop missing, and the comparison must fail
                                 on the base with a moved cell; none needs
                                 the change to fit; and a new register
                                 behind u_noise_monitor's unit gate must map
                                 (``make spare-gated-register``)
``make spare-signoff``           the changed chip's GDS, the whole sign-off
                                 of signoff/ternion_spare.toml against the
                                 base's final layout, and the scan shift
                                 through the changed chains
``make check-spare-fill``        both GDS files and their comparison by layer
``make check-spare-fill-bad``    the comparison must fail on a fill box added
                                 on TopMetal2 and without a file
``make gds views``               with ``HANDOFF_DIR=build/ternion_eco``, the
                                 hand-off of the changed chip
===============================  ==============================================

``ECO_FLOW`` selects which ECO builds build/ternion_eco/final: ``spare``,
the default, or ``functional`` for the patch stage of section 13.
``SPARE_BASE`` names the folder of the base's final stage, which the stage
reads and never builds, since the base is the hand-off of its own commit.
``SPARE_REACH_UM`` (230) and ``SPARE_BUFFER_UM`` (460) set the reach and
the buffer length, and ``LAYOUT_THREADS`` (4) the threads of the stage's
layout runs.
