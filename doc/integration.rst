.. ============================================================================
.. integration.rst : notes for integrating the ternion chip
.. ============================================================================

=================================
ternion-dcds integration notes
=================================

1. Chip
=======

ternion is delivered as a complete chip in the IHP SG13G2 process. It is one
flat level with its pad ring, seal ring and fill, on a die of 2,046 x 2,046 um
with 50 pads, and keeps the pinout of the previous part in the 64-lead ceramic
package. The ADC bus is on the west edge, the result bus on the east edge and
control on the north edge. The pad order and the pad cells are given in the pad
map, the pins, timing and resets in the interface document and the registers
in the register map.

Release 1.5 is a 130 MHz speed grade of the function of release 1.4
(section 5.1), laid out again with the pad ring, pinout, outline, power
grid and floorplan of the earlier releases (final DEF 78a9a90cfcc5, run
grade3). Release 1.2 brought the clock gates that cut the core power on
the testbench's workload by half (plan section 9). The layout figures of
these notes that do not change with the layout, such as the bond pads and
the die size (the DEF's DIEAREA), are read from the final database of
release 1.2, made by the sign-off run so10 (commit 553bd94, final DEF with
the MD5 sum 5971ed471099).

2. Hand-off views
=================

2.1 Views
---------

``make views`` builds the hand-off views of release 1.2 from the final
database into build/ternion/views in about 20 s. The views, how each one
is made, what it is fit for and the checks that it has passed are given
below. The checks were run on release 1.0 in signoff5 and again on release
1.2 in so10, where LVS compared 92,070 instances, 36,427 nets and 36 ports
and the testbench ran its 12 runs at gate level.

+----------------------------+------------------------------+------------------------+----------------------------------+
| View                       | Made by                      | Fit for                | Checks passed                    |
+============================+==============================+========================+==================================+
| GDS, ternion.gds           | the final DEF streamed with  | mask making            | DRC (863 rules and density) and  |
|                            | the kit's cell, pad and SRAM |                        | LVS (91,652 instances, 34,780    |
|                            | layouts, the kit's seal ring |                        | nets, 36 ports) in signoff5.     |
|                            | and fill (``make gds``)      |                        | TM2.bR with no violation         |
|                            |                              |                        | (``make check-tm2``).            |
+----------------------------+------------------------------+------------------------+----------------------------------+
| Netlist, ternion.v         | the final stage, with scan,  | gate-level simulation, | Equal to the synthesized netlist |
|                            | without fill, pad fillers,   | timing with the SPEF,  | with scan_en and test_mode at 0, |
|                            | corners, supply and bond     | test patterns          | and the testbench's 11 runs at   |
|                            | pads and antenna diodes      |                        | gate level, on the final layout  |
|                            |                              |                        | in signoff5. Scan shift, BIST    |
|                            |                              |                        | and reset from X (``make         |
|                            |                              |                        | signoff``). Scan shift through   |
|                            |                              |                        | the traced chain list.           |
+----------------------------+------------------------------+------------------------+----------------------------------+
| Physical netlist,          | the same write, with every   | checks that need the   | none of its own                  |
| ternion_physical.v         | instance                     | fill and pad ring      |                                  |
+----------------------------+------------------------------+------------------------+----------------------------------+
| LEF, ternion.lef           | an abstract of the final     | the die as a block in  | none                             |
|                            | database: outline, pins and  | a package or board     |                                  |
|                            | obstructions                 | drawing                |                                  |
+----------------------------+------------------------------+------------------------+----------------------------------+
| Liberty, ternion_slow.lib, | a timing model of the die at | board timing at the    | Exactly one corner's libraries   |
| ternion_typ.lib,           | its pins in mode func, one   | chip's pins            | loaded (``make views-bad``), and |
| ternion_fast.lib           | session per corner, after    |                        | every driver annotated with the  |
|                            | the SPEF is read back        |                        | SPEF. Compared by hand with      |
|                            |                              |                        | timing of the netlist (section   |
|                            |                              |                        | 9).                              |
+----------------------------+------------------------------+------------------------+----------------------------------+
| SPEF, ternion_slow.spef,   | extraction of the final      | timing of the netlist  | Every driver annotated. The slow |
| ternion_typ.spef,          | database with the kit's      |                        | file is identical to the final   |
| ternion_fast.spef          | rules, capacitance scaled by |                        | stage's, and the fast one equal  |
|                            | 1.12, 1.00 and 0.88          |                        | to it up to the last digit.      |
+----------------------------+------------------------------+------------------------+----------------------------------+
| SDC, ternion_func.sdc,     | copies of constraints/,      | timing of the netlist  | The sign-off checks of the       |
| ternion_shift.sdc,         | which source each other from | in each mode           | constraints in all three modes   |
| ternion_bist.sdc,          | their own folder             |                        | at all three corners, in         |
| ternion_common.sdc         |                              |                        | signoff5.                        |
+----------------------------+------------------------------+------------------------+----------------------------------+
| Bond pads,                 | the centres of the bond pad  | the bonding diagram    | Order and edges compared with    |
| ternion_bond_pads.tsv      | cells in the final database  |                        | flow/pad_map.tsv by hand.        |
+----------------------------+------------------------------+------------------------+----------------------------------+
| Scan chains,               | each chain traced in the     | test patterns          | Equal to the placement's list    |
| ternion_scan_chains.txt    | final database from its      |                        | flop for flop. The trace fails   |
|                            | scan-in pad to its scan-out  |                        | on a cut link and on a list with |
|                            | pad                          |                        | two flops swapped (``make        |
|                            |                              |                        | views-bad``).                    |
+----------------------------+------------------------------+------------------------+----------------------------------+

The timing model covers mode func, whose constraints mode bist shares. Mode
shift is timed from the netlist, the SPEF and ternion_shift.sdc. The model
leaves out the on-chip variation of the constraints, the capacitance of the
pads' own nets and the path exceptions given with ``-to`` or ``-through``, as
section 9 shows. The sign-off run reads the final DEF and GDS rather than these
views, and extracts its own parasitics.

2.2 Corners
-----------

The Liberty and SPEF views are built at the three corners of sign-off, with the
libraries below. Each corner is written in a session of its own, which stops
unless exactly that corner's libraries are loaded. With several corners loaded
the fast model would take the slow corner's clock-to-output and hide hold
misses at the board.

======  ====================  ====================  ===============  =========
View    Core cells            Pad cells             SRAMs            RC scale
======  ====================  ====================  ===============  =========
slow    slow_1p08V_125C       slow_1p08V_3p0V_125C  slow_1p08V_125C  1.12
typ     typ_1p20V_25C         typ_1p2V_3p3V_25C     typ_1p20V_25C    1.00
fast    fast_1p32V_m40C       fast_1p32V_3p6V_m40C  fast_1p32V_m55C  0.88
======  ====================  ====================  ===============  =========

The kit gives its SRAMs at these three corners only, and its fast SRAM corner is
at -55 C where that of the cells is at -40 C, so the fast view mixes the two
temperatures. The Liberty of the core cells, the pad cells and the 64x64 macro
comes from the flow platform, and that of the 512x16 and 512x32 macros from the
PDK. The kit's extraction rules are nominal only, so the slow and fast RC
corners scale their capacitances, as sign-off does.

3. Bond pads
============

Every pad cell has a bond pad (``bondpad_70x70``) outside it, 70 um square on
Metal2 to TopMetal2. The centres lie 105 um from the die edge, at a pitch of
92 um on the west and north edges, 99 um on the east edge and 212 um on the
south edge. They are listed below from the lower left corner of the die, in the
order of the pad map, as ``make views`` writes them to ternion_bond_pads.tsv.

==============  ======  =========  =========  ==================================
Pin or net      Edge    x (um)     y (um)     Pad instance
==============  ======  =========  =========  ==================================
IOVDD           west    105        379        pad_iovdd_w0
IOVSS           west    105        471        pad_iovss_w0
adc_pixel       west    105        563        u_pad_adc_pixel
adc_data[0]     west    105        655        u_pad_adc_data_0
adc_data[1]     west    105        747        u_pad_adc_data_1
adc_data[2]     west    105        839        u_pad_adc_data_2
adc_data[3]     west    105        931        u_pad_adc_data_3
adc_clk         west    105        1,023      u_pad_adc_clk
adc_data[4]     west    105        1,115      u_pad_adc_data_4
adc_data[5]     west    105        1,207      u_pad_adc_data_5
adc_data[6]     west    105        1,299      u_pad_adc_data_6
adc_data[7]     west    105        1,391      u_pad_adc_data_7
adc_frame       west    105        1,483      u_pad_adc_frame
VDD             west    105        1,575      pad_vdd_w0
VSS             west    105        1,667      pad_vss_w0
test_mode       north   379        1,941      u_pad_test_mode
scan_en         north   471        1,941      u_pad_scan_en
rst_n           north   563        1,941      u_pad_rst_n
IOVDD           north   655        1,941      pad_iovdd_n0
IOVSS           north   747        1,941      pad_iovss_n0
spi_sck         north   839        1,941      u_pad_spi_sck
spi_cs_n        north   931        1,941      u_pad_spi_cs_n
spi_mosi        north   1,023      1,941      u_pad_spi_mosi
spi_miso        north   1,115      1,941      u_pad_spi_miso
clk             north   1,207      1,941      u_pad_clk
VDD             north   1,299      1,941      pad_vdd_n0
VSS             north   1,391      1,941      pad_vss_n0
irq             north   1,483      1,941      u_pad_irq
bist_done       north   1,575      1,941      u_pad_bist_done
bist_fail       north   1,667      1,941      u_pad_bist_fail
VDD             east    1,941      1,666      pad_vdd_e0
VSS             east    1,941      1,567      pad_vss_e0
out_valid       east    1,941      1,468      u_pad_out_valid
out_data[7]     east    1,941      1,369      u_pad_out_data_7
out_data[6]     east    1,941      1,270      u_pad_out_data_6
out_data[5]     east    1,941      1,171      u_pad_out_data_5
out_data[4]     east    1,941      1,072      u_pad_out_data_4
IOVDD           east    1,941      973        pad_iovdd_e0
out_clk         east    1,941      874        u_pad_out_clk
IOVSS           east    1,941      775        pad_iovss_e0
out_data[3]     east    1,941      676        u_pad_out_data_3
out_data[2]     east    1,941      577        u_pad_out_data_2
out_data[1]     east    1,941      478        u_pad_out_data_1
out_data[0]     east    1,941      379        u_pad_out_data_0
VDD             south   1,553      105        pad_vdd_s0
VSS             south   1,341      105        pad_vss_s0
IOVDD           south   1,129      105        pad_iovdd_s0
IOVSS           south   917        105        pad_iovss_s0
VDD             south   705        105        pad_vdd_s1
VSS             south   493        105        pad_vss_s1
==============  ======  =========  =========  ==================================

4. Supplies and power
=====================

4.1 Supply pads
---------------

The chip has one core supply and one I/O supply, each on pads of its own. The
supply pads and the rails that they feed are given below.

+--------+-------------------+---------+------+-----------------------------------------------------+
| Net    | Pad cell          | Voltage | Pads | Rail fed                                            |
+========+===================+=========+======+=====================================================+
| VDD    | sg13g2_IOPadVdd   | 1.2 V   | 5    | The pad ring's core rail, to which the core ring    |
|        |                   |         |      | (TopMetal1 and TopMetal2) is tied at the pads. The  |
|        |                   |         |      | ring feeds the strap grid, the cell rails and the   |
|        |                   |         |      | six SRAMs (VDD! and VDDARRAY!).                     |
+--------+-------------------+---------+------+-----------------------------------------------------+
| VSS    | sg13g2_IOPadVss   | 0 V     | 5    | The return of VDD through the same ring and grid.   |
+--------+-------------------+---------+------+-----------------------------------------------------+
| IOVDD  | sg13g2_IOPadIOVdd | 3.3 V   | 4    | The pad ring's I/O rail, joined by abutment, which  |
|        |                   |         |      | feeds the drivers and receivers of the 32 signal    |
|        |                   |         |      | pads.                                               |
+--------+-------------------+---------+------+-----------------------------------------------------+
| IOVSS  | sg13g2_IOPadIOVss | 0 V     | 4    | The return of IOVDD in the pad ring.                |
+--------+-------------------+---------+------+-----------------------------------------------------+

4.2 Power
---------

The power of the testbench's workload run at the typical corner (1.2 V,
25 C) in mode func is given below for release 1.2 (run so10) beside
release 1.1 (run signoff8), in the sign-off's groups. The activity comes
from a simulation without cell delays, so glitch power is left out.

======================  =================  =================
Part                    Release 1.1 (mW)   Release 1.2 (mW)
======================  =================  =================
Clock network           4.02               1.79
Registers               6.87               2.85
Combinational logic     1.16               1.17
SRAM macros             0.21               0.19
Pads                    9.02               9.02
Total                   21.28              15.02
Core (total less pads)  12.26              6.00
======================  =================  =================

The SRAM macros' figure is the sign-off's, and it is low. Its power
analysis weighs the macros' read and write energies by the product of the
enable pins' separate duties, while a read or write needs A_MEN with
A_REN or A_WEN. The reads of each macro in the workload were counted on
the RTL and priced at the typical Liberty's energies (39.05 pJ a read of
a 64x64 macro, 19.57 pJ of a 512x16 and 36.01 pJ of a 512x32). The true
macro power is 1.50 mW in release 1.2 and 1.63 mW in release 1.1, so the
core draws 7.31 and 13.68 mW (runs power1 and power2). While video
arrives at the full input rate the macros draw about 10 mW, and the
workload run averages this over the 15% of its time in which video flows.

At 130 MHz, release 1.5 draws 2.34 mW in the clock network, 2.91 mW in
the registers, 1.20 mW in combinational logic, 0.18 mW in the macros (the
sign-off's figure) and 9.84 mW in the pads, 16.47 mW in all and 6.63 mW in
the core, and its static IR drop is 0.873 mV (0.073%) on the worse rail
(run grade3s).

Of the total of release 1.2, 5.41 mW is internal, 9.60 mW switching and
0.01 mW leakage power. The static IR drop of the same run is 0.727 mV
(0.061%) on VDD and 0.593 mV (0.049%) on VSS, with ideal supplies at the
pads, and 0.89 mV on VDD when scaled by hand to the counted macro power.
The pads' own current is left out, and IOVDD and IOVSS, which feed no
logic cell, are not analysed. The drop in the package and the board comes
on top of these figures.

5. Board connection
===================

Inputs are ``sg13g2_IOPadIn`` cells and outputs ``sg13g2_IOPadOut16mA`` cells,
at the levels of IOVDD. Every output is rated for a load of 10 pF. The input
pads have no pull resistors, so ``test_mode`` and ``scan_en`` must be tied low
on the board for operation. ``spi_miso`` is always driven (low while
``spi_cs_n`` is high), so an SPI bus shared with other targets needs a buffer
that the chip select enables.

The clocks and their frequencies are given in section 1 of the interface
document. The three input clocks are asynchronous to each other. ``clk`` must
run for every register access, because the registers are clocked from it.
``adc_clk`` may stop at either level and at any point of a pixel, and the
chip then waits for samples.

5.1 Clock grade
---------------

Release 1.5 is a 130 MHz grade. It is signed off with ``clk`` at 7.6923 ns
at the slow corner (1.08 V, 125 C) in the functional and BIST modes, and
also meets the 8.5106 ns of the 117.5 MHz part, so a board may clock the
core at any period from 7.6923 ns to 8.5106 ns. The timing rules of the
interface hold in that range only. Scan shift stays at 25 MHz at most.
The figures that follow the core clock are given below for both
frequencies.

============================================  ==============  ==============
Figure                                        117.5 MHz       130 MHz
============================================  ==============  ==============
clk period                                    8.5106 ns       7.6923 ns
clk_half and out_clk period                   17.0213 ns      15.3846 ns
out_clk rise after the bytes change           12.77 ns        11.54 ns
Setup at the board before out_clk (7.7 ns     5.07 ns         3.84 ns
required), before pad skew
Hold at the board after out_clk (1.0 ns       3.26 ns         2.85 ns
required), before pad skew
Status outputs valid before the next clk      1.0 ns          1.0 ns
rising edge at the pin
March C- on all six macros                    43.7 us         39.5 us
Array capacity (8 lanes)                      58.75 MS/s      65.0 MS/s
Sustained rate, capped by the ADC bus         50 MS/s         50 MS/s
============================================  ==============  ==============

The output bus is timed against ``out_clk`` at its pin, so the board sees the
margins above less its own skew between the ten east pads. ``irq``,
``bist_done`` and ``bist_fail`` are timed against ``clk`` at its pin with an
output delay of 1.0 ns into 10 pF, so a board that samples them with
``clk`` must allow for its own clock skew between the two pins. Every
crossing between clocks is bounded to one core period of the grade.

6. Power-up and reset
=====================

The project sets no order for the two supplies, so ``rst_n`` is held low until
both supplies and ``clk`` are stable. The steps after power-up are given below.

+------+----------------------------------------------------+--------------------------------------+
| Step | Action                                             | Result                               |
+======+====================================================+======================================+
| 1    | Apply VDD and IOVDD with rst_n low, spi_cs_n high  |                                      |
|      | and test_mode and scan_en low.                     |                                      |
+------+----------------------------------------------------+--------------------------------------+
| 2    | Start clk, and adc_clk once the ADC board runs.    |                                      |
+------+----------------------------------------------------+--------------------------------------+
| 3    | Hold rst_n low for at least 100 ns with clk        | Every domain with a running clock    |
|      | running, then release it.                          | leaves reset within three of its     |
|      |                                                    | clock edges.                         |
+------+----------------------------------------------------+--------------------------------------+
| 4    | Start the first SPI transaction at least six clk   | The clk side takes SPI requests.     |
|      | cycles (51 ns) after rst_n rises.                  |                                      |
+------+----------------------------------------------------+--------------------------------------+
| 5    | Read ID and STATUS.                                | Both read their reset values.        |
+------+----------------------------------------------------+--------------------------------------+

A later reset with ``rst_n`` keeps the tables, but one that falls while a
macro is accessed may corrupt the word at that address (interface section
9.2), so after a reset during acquisition, BIST or a table write the
tables are loaded again.

7. Programming
==============

The addresses, fields and reset values of the registers and tables are given
in the register map, and the rules that refuse a write in section 8 of the
interface document. The sequences below name the registers and fields only.

7.1 First load
--------------

After reset ACQ_EN is 0 and page 0 is active, so the tables are loaded into
page 1 and made active by a swap that takes place at once. The steps are given
below. One SPI burst at 20 MHz moves a word in 0.8 us, so the 1,024 templates
take about 0.8 ms.

+------+----------------------------------------------------+--------------------------------------+
| Step | Action                                             | Result                               |
+======+====================================================+======================================+
| 1    | Write IRQ_MASK to MON_LINES in one burst.          | CONFIG_REFUSED stays 0.              |
+------+----------------------------------------------------+--------------------------------------+
| 2    | Write the TEMPLATE table.                          |                                      |
+------+----------------------------------------------------+--------------------------------------+
| 3    | Write the COEF and WEIGHT tables.                  | Both go to page 1, the shadow page.  |
+------+----------------------------------------------------+--------------------------------------+
| 4    | Read STATUS and FLAGS.                             | WRITE_BUSY, WRITE_REFUSED and        |
|      |                                                    | WRITE_OVERRUN are 0.                 |
+------+----------------------------------------------------+--------------------------------------+
| 5    | Write COMMAND with SWAP set.                       | ACTIVE_PAGE reads 1 and SWAP_PENDING |
|      |                                                    | 0.                                   |
+------+----------------------------------------------------+--------------------------------------+
| 6    | Write the COEF and WEIGHT tables again, now to     | Both pages hold valid tables, so     |
|      | page 0.                                            | later updates may change single      |
|      |                                                    | words.                               |
+------+----------------------------------------------------+--------------------------------------+
| 7    | Write 1 to every bit of FLAGS.                     | Every flag is cleared.               |
+------+----------------------------------------------------+--------------------------------------+
| 8    | Set CONTROL.ACQ_EN.                                | Results follow from the next pixel   |
|      |                                                    | strobe, and positions from the next  |
|      |                                                    | frame strobe.                        |
+------+----------------------------------------------------+--------------------------------------+

7.2 Update during acquisition
-----------------------------

New coefficients and weights are written to the shadow page while acquisition
runs. The steps are given below. Templates have no shadow page, so a template
change needs acquisition stopped: clear ACQ_EN, wait for DP_IDLE, write the
templates and set ACQ_EN again.

+------+----------------------------------------------------+--------------------------------------+
| Step | Action                                             | Result                               |
+======+====================================================+======================================+
| 1    | Write the changed COEF and WEIGHT words.           | They go to the shadow page.          |
+------+----------------------------------------------------+--------------------------------------+
| 2    | Read FLAGS and STATUS.                             | WRITE_REFUSED and WRITE_OVERRUN are  |
|      |                                                    | 0.                                   |
+------+----------------------------------------------------+--------------------------------------+
| 3    | Write COMMAND with SWAP set.                       | SWAP_PENDING reads 1 until the next  |
|      |                                                    | pixel starts.                        |
+------+----------------------------------------------------+--------------------------------------+
| 4    | Poll STATUS until SWAP_PENDING is 0.               | ACTIVE_PAGE has changed, and every   |
|      |                                                    | later pixel uses the new tables.     |
+------+----------------------------------------------------+--------------------------------------+
| 5    | Write the same changes to the new shadow page.     | Both pages match again.              |
+------+----------------------------------------------------+--------------------------------------+

7.3 Noise monitor
-----------------

A monitor run is started with COMMAND.MON_START. The host then waits for
FLAGS.MON_DONE, by interrupt if its IRQ_MASK bit is set, and reads the MON_SUM
table in one burst. A run during which MON_OVERFLOW or STROBE_ERR was set
should be discarded.

8. Test
=======

8.1 Scan
--------

Full scan uses eight chains, which hold all 5,737 registers. The SRAM macros
are not in the chains, but the capture registers of their read data are. The
pins are set as given below, and ``clk`` runs at 25 MHz at most with ``rst_n``
high in both test phases.

=============  ==========  ==========  ===================================
Phase          test_mode   scan_en     Notes
=============  ==========  ==========  ===================================
operation      0           0           tied low on the board
shift          1           1           chains shift one bit per clk
capture        1           0           registers load their functional
                                       inputs
=============  ==========  ==========  ===================================

With ``test_mode`` high every domain is clocked from ``clk``, the clock divider
is bypassed and every reset comes straight from ``rst_n``. The chains traced
in the final database are listed below. Every chain ends with bit i of the
output register of out_tx (``u_core.u_out_tx.out_data[i]``), and the
falling-edge registers lead their chains.

=====  ===========  ============  ======  =====================================
Chain  Scan in      Scan out      Length  First register
=====  ===========  ============  ======  =====================================
0      adc_data[0]  out_data[0]   716     u_core.u_adc_rx.high_byte[3]
1      adc_data[1]  out_data[1]   716     u_core.u_adc_rx.high_byte[2]
2      adc_data[2]  out_data[2]   716     u_core.u_adc_rx.high_pixel
3      adc_data[3]  out_data[3]   716     u_core.u_adc_rx.high_byte[0]
4      adc_data[4]  out_data[4]   716     u_core.u_adc_rx.high_byte[5]
5      adc_data[5]  out_data[5]   716     u_core.u_adc_rx.high_byte[7]
6      adc_data[6]  out_data[6]   716     u_core.u_adc_rx.high_frame
7      adc_data[7]  out_data[7]   715     u_core.u_adc_rx.high_valid
=====  ===========  ============  ======  =====================================

These are the chains of release 1.9, stitched by location after global
placement. The lengths differ by 0.14%, and no link of any chain inverts
the data. A load of the longest chain takes 28.6 us at the highest shift
rate. The order of
every flop from the scan-in pad is given in ternion_scan_chains.txt, under the
instance names of the netlist, which add the kind of register to the names
above (for example ``$_DFF_NN0_``). Test patterns are not part of the
hand-off.

The tester's timing at the pins is given in interface section 11 and is
what constraints/ternion_shift.sdc times: ``clk`` at 40 ns or more in shift
and in capture, the tester inputs changed within 10 ns after each rising
edge of ``clk`` and the outputs strobed in the last 10 ns before the next.
The functional constraints hold ``test_mode`` low, so no path is timed in
test mode at the core period, and a capture cycle must keep the 40 ns
period as well. A capture takes each ADC byte on both edges of ``clk``, as
the high and the low byte of one sample.

8.2 Memory BIST
---------------

The memory BIST runs in operation, with ``test_mode`` and ``scan_en`` low. It
is started over SPI and reports on two pads, so a tester needs only the SPI
pins, ``clk``, ``rst_n``, ``bist_done`` and ``bist_fail``. The steps are given
below.

+------+----------------------------------------------------+--------------------------------------+
| Step | Action                                             | Result                               |
+======+====================================================+======================================+
| 1    | Clear CONTROL.                                     | Acquisition stops.                   |
+------+----------------------------------------------------+--------------------------------------+
| 2    | Poll STATUS until DP_IDLE is 1.                    |                                      |
+------+----------------------------------------------------+--------------------------------------+
| 3    | Write COMMAND with BIST_START set.                 | BIST_RUNNING reads 1, bist_done is   |
|      |                                                    | low and BIST_REFUSED stays 0.        |
+------+----------------------------------------------------+--------------------------------------+
| 4    | Wait for bist_done to rise, or for                 | The run takes 5,133 clk cycles       |
|      | FLAGS.BIST_DONE.                                   | (43.7 us), under the 6,000 of the    |
|      |                                                    | specification.                       |
+------+----------------------------------------------------+--------------------------------------+
| 5    | Read bist_fail and BIST_RESULT.                    | bist_fail low means that every macro |
|      |                                                    | passed. BIST_RESULT shows which      |
|      |                                                    | macro failed.                        |
+------+----------------------------------------------------+--------------------------------------+
| 6    | Load all tables again as in section 7.1.           | BIST leaves every word at 0.         |
+------+----------------------------------------------------+--------------------------------------+

The cycle count was measured on the RTL (run bench1) and on the routed netlist
(``make check-bist-gate``), which also shows ``bist_done`` and ``bist_fail``
rising at the pads for a stuck SRAM cell. Both pads hold their levels until the
next run or reset.

8.3 Spare cells
---------------

The layout of release 1.8 carries 640 spare cells in 32 clusters, for a
later change on the metal and via masks alone (plan section 14.1). No
spare is in use in the release: the stand-in change of the metal-only
stage (eco/spare_registered.patch) is made and signed off beside it (run
spare10), not taken. Every spare and tie cell is listed in
build/ternion/final/spares.tsv (name, master, centre in um and the net on
each pin), which ``make final`` writes. The clusters stand at the centres
below, in um, named spare_c<column>_r<row>, and each holds the same cells.

======  ============================================================================
Row     Cluster centres (column: x, y)
======  ============================================================================
r0      c0: 486, 478   c1: 699, 482   c2: 909, 486   c3: 1131, 482
r1      c0: 485, 701   c1: 701, 701   c2: 916, 694   c3: 1131, 694
        c4: 1345, 701   c5: 1560, 697
r2      c0: 484, 909   c1: 696, 909   c2: 915, 905   c3: 1128, 917
        c4: 1342, 920   c5: 1556, 909
r3      c0: 489, 1125   c1: 700, 1121   c2: 915, 1125   c3: 1132, 1128
        c4: 1342, 1121   c5: 1564, 1128
r4      c0: 486, 1344   c1: 702, 1336   c2: 913, 1355   c3: 1131, 1344
        c4: 1338, 1404   c5: 1557, 1397
r5      c0: 490, 1555   c1: 693, 1555   c2: 910, 1552   c3: 1129, 1552
======  ============================================================================

The centres are those of each cluster's clock gate in the final layout
(run lay18). Each cluster holds the cells below, with five sg13g2_tielo
cells that tie every input low, at most eight inputs to a tie cell.

====================  =====  ===================================================
Cell                  Count  State in the base
====================  =====  ===================================================
sg13g2_slgcp_1        1      CLK on the clk tree, GATE tied low, SCE on
                             ``scan_en``
sg13g2_sdfrbpq_1      2      clocked by the cluster's gate, RESET_B on the core
                             reset, SCE on ``scan_en``, D and SCD tied low, out
                             of the scan chains
sg13g2_inv_1          2      inputs tied low, output open
sg13g2_nand2_1        2      inputs tied low, output open
sg13g2_nor2_1         2      inputs tied low, output open
sg13g2_a21oi_1        1      inputs tied low, output open
sg13g2_o21ai_1        1      inputs tied low, output open
sg13g2_a22oi_1        1      inputs tied low, output open
sg13g2_xor2_1         1      inputs tied low, output open
sg13g2_xnor2_1        1      inputs tied low, output open
sg13g2_mux2_1         1      inputs tied low, output open
sg13g2_buf_2          1      input tied low, output open
sg13g2_dlygate4sd1_1  4      input tied low, output open; cells 2n and 2n+1
                             serve the shift paths of flop n
====================  =====  ===================================================

u_coef_a (y 1,228 to 1,293 um over x 396 to 1,181 um) cannot be crossed by
a wire upright, so clusters c0 to c3 of rows r0 to r3 serve logic south
of it and those of rows r4 and r5 logic north of it, which includes the
noise monitor and the register file. A change is made with ``make
spare-eco`` from the patches of ECO_PATCHES (plan sections 14.3 to 14.6)
and signed off in whole with ``make spare-signoff``. A new register takes
a spare flop: its cluster gate keeps its clock and takes an enable, RESET_B
moves to the unit's reset, and the flop joins a scan chain through its two
delay cells, so the stage writes the chain list of the changed chip. The
spare gates are sinks of the clk tree, so their latches draw clock power on
every clk edge, and the spare flops toggle only in scan shift.

8.4 Timing simulation
---------------------

The routed netlist can be simulated with the delays of its final
parasitics, at the slow and the fast corner, with the PDK's timed cell and
SRAM models (plan section 12.1). The commands below run it from a built
layout and never rebuild it.

=================================  ==============================================
Command                            Result
=================================  ==============================================
``make sdf``                       SDF of each corner in build/ternion/sdf
``make check-sdf``                 every SRAM and pad cell timed in the SDF, and
                                   the SRAM pins whose negative limits cross
``make timing-sim``                every run, with a report each and the summary
                                   in build/ternion/timing_sim/summary.txt
``make tsim-run-NAME``             one run, for example
                                   ``tsim-run-fast_workload``
``make timing-sim-bad``,           the bad cases, which must each fail
``timing-sim-bad-bus``,
``check-sdf-bad``
=================================  ==============================================

A run's name is its corner, the testbench run of design.json and, for the
117.5 MHz part, ``_part`` (``slow_resets_data_part``). The test_mode and
scan shift runs go at test mode's rated 40 ns, which the Makefile reads
from tb/pin_ratings_pkg.sv. Every run drives the chip within its ratings,
and the testbench's pin rating check fails a run at any drive beyond one
(``make check-pin-ratings`` runs that check on its own). Eight runs go at a
time, one thread each. Each run takes under 15 minutes, and the whole list
takes about 20 minutes (run tsim4). Each
report (NAME.report) gives the testbench's verdict and its counts of timed
``out_clk`` rises and compared results, the least setup and hold of the
output bus at the pins, the annotation counts, the count of registers at X
after each reset, and every violation grouped by instance, check and pin
with its verdict. NAME.tsv holds the same groups, and violations.tsv merges
them over all runs.

A violation is read against constraints/timing_sim_allow.tsv. Each row
names an instance pattern, the checks and pins, the window in which it
applies and its reason, and the verdict column of a report gives the row
that allowed each violation. A violation under no row fails its run, so a
new row needs a reason that holds for every register it matches. The
checks that the design expects to violate, the first stage of each
synchronizer and the stages of each reset synchronizer, are turned off
instead, by instance, in constraints/timing_sim_off.tsv, and
``make check-sync-off`` holds that list to the RTL's synchronizer wrappers.
After a change of the RTL the list must follow the netlist's register
names. Each run's SDF (build/ternion/timing_sim/sdf) carries these checks
at zero, and so does the scan data or data check of every scan flop,
according to the level at which the run holds ``scan_en``.

9. Known limitations
====================

The limitations below are known and left as they are, each with its evidence.

* **64x64 SRAM capacitance limit.** The flow platform's Liberty of
  RM_IHPSG13_1P_64x64_c2_bm_bist, which the layout reads, gives ``A_DOUT`` a
  ``max_capacitance`` of "6.4e-14" in a library whose unit is 1 pF, a limit
  that no cell meets, where the PDK's copy gives 0.064. The routed report
  build/ternion/eco/electrical_routed.rpt lists all 128 ``A_DOUT`` pins of
  u_coef_a and u_coef_b, for example
  ``u_core.u_coef_a.u_macro/A_DOUT[63]  0.00  0.01  -0.01 (VIOLATED)``. The
  ECO stage therefore leaves SRAM pins out of its count, and sign-off reads
  a corrected copy. The pins are inside the chip, so no view carries the
  limit.
* **Off-grid SRAM Metal1 pins.** In the kit's SRAM layouts the cell
  RM_IHPSG13_1P_BLDRV holds a Metal1 pin shape (layer 8/2) from x 0.001 to
  0.601 um, 1 nm off the 5 nm grid. The cell is placed 256 times in each 64x64
  macro, 64 times in each 512x16 and 128 times in each 512x32. Sign-off treats
  the macros as black boxes (its DRC note in signoff5), so the shapes are not
  checked. They were found by a KLayout query of the kit's GDS files.
* **Pad.fR markers.** The bond pads meet their I/O cells with 667 markers of
  rule Pad.fR (Pad.fR_M2 to Pad.fR_TM2). Sign-off counts them as the kit's,
  inside black boxes, and not as failures (its DRC note in signoff5, and
  runs/decks1_macro_gap.rst).
* **Timing commands of older builds.** The clock, route and ECO stages time the
  test modes with ``define_scene`` and ``set_mode`` (``read_modes`` in
  flow/lib/design.tcl), which older builds of the layout tool lack. The stock
  flow scripts in ``$FLOW_HOME`` use ``define_corners`` alone
  (scripts/read_liberty.tcl). The views need neither command. The build named
  in tools/README.rst has both, and no older build was at hand to try.
* **On-chip variation in the timing model.** The model ignores the 5% derates
  of ternion_common.sdc. At the typical corner, models written with the
  derates at 1.0 and with a late derate of 1.2 gave the same clk to
  ``bist_done`` delay, 3.032 ns at a 3 pF load. The board's timing must add its
  own margin.
* **Pad net capacitance in the timing model.** The SPEF gives the net of
  every bond pad 1.64 pF, because the extraction takes the bond pad's pin on
  each of Metal2 to TopMetal2 as a plate of its own over the substrate and
  gives each plate on Metal2 to Metal5 four to nine times the kit's
  capacitance. From the kit's area and perimeter values the net holds about
  0.16 pF, so the model, which gives its output pins no capacitance, is short
  by about 0.16 pF rather than 1.64 pF. Timed with 0.16 pF, every clock to
  pad delay falls by 0.3 ns at the slow corner and 0.1 ns at the fast one,
  the status outputs gain 0.31 ns of setup slack and lose 0.10 ns of hold
  slack, and the output bus moves by 0.03 ns at most
  (runs/pad1_net_capacitance.rst).
* **Exceptions in the timing model.** Path exceptions given with ``-to`` or
  ``-through`` are left out of the model, as the layout tool warns in each
  corner's log (build/ternion/views/views_slow.log and the others), so the
  clock crossing bounds of ternion_func.sdc are missing.
* **Output limits in the timing model.** The output pins carry the pad
  Liberty's capacitance limit (2.10 pF slow, 4.21 pF typical, 6.50 pF fast) and
  a transition limit of 1.2 ns, all below the rated board load. Sign-off accepts
  the load as inside the range of the pad's delay tables (up to 15 pF,
  signoff/ternion.toml), but a board tool reading the model will flag every
  output. At the slow corner electrical_routed.rpt gives 4.69 ns of slew at
  each output pad.
* **Supply voltages in the timing model.** The model's voltage map sets IOVDD
  to the core voltage of its corner (1.08, 1.2 and 1.32 V) instead of the I/O
  supply of 3.0, 3.3 and 3.6 V.
* **Signal pins of the LEF.** The abstract takes its signal pins from the
  ports of the final DEF, which are Metal5 strips of 3 x 70 um at the inner
  edge of each bond pad. The bond pads themselves are obstructions, and only
  the supply pins are the bond pads on TopMetal2, so bonding must use the
  centres of section 3.
* **Liberty revisions.** The layout and the views read the flow platform's
  Liberty of the core and pad cells (revision 0.1.3 of the core cells), while
  the PDK holds revision 0.1.4, whose pin capacitance ranges differ. Sign-off
  reads the platform's core cells and the PDK's pad cells. Over the cells of
  the chip, the two revisions agree within 0.7% in every delay and
  transition and exactly in every constraint, but 0.1.4 gives each input pin
  a capacitance range around its nominal value where 0.1.3 gives none. Timed
  with 0.1.4, the routed chip loses 0.364 ns of setup slack on its worst
  register path and 0.017 ns of hold slack in the project's own STA, and
  every path keeps a positive margin (runs/lib1_revisions.rst,
  ``make check-liberty-revisions``).
* **Views without a check.** The physical netlist, the LEF and the bond pad
  list are read by no tool of the flow, and the bond pad list was compared
  with the pad map by hand.

10. Make targets
================

The flow runs with make from the project root. The top Makefile holds the
settings that every area reads, the landing checks and the sign-off, and
reads one include of make/ for each area of the flow, after
tools/tools.mk, which holds synthesis and the equivalence check. ``make``
without a target synthesizes the design. The main targets and the file
that holds each are given below.

================================  ================================================  =====================
Target                            Builds or checks                                  File
================================  ================================================  =====================
``ci``                            the landing checks: sign-off of the lock, the     Makefile
                                  design, the testbench, coverage and mutants, the
                                  proofs, the flow through placement with its
                                  floorplan checks, equivalence of the placed
                                  netlist and the early sign-off
``signoff``                       the whole flow to the views, the sign-off         Makefile
                                  command, and the project's own checks with
                                  their bad cases
``timing-mission``                the sign-off slack at the 117.5 MHz part's        Makefile
                                  period of 8.5106 ns
``synth``, ``equiv``              the synthesized netlist, and the equivalence of   tools/tools.mk
                                  a netlist with the RTL
``floorplan`` to ``final``        the layout stages, each from the database of the  make/layout.mk
                                  one before
``check-floorplan``, ``picture``  the floorplan rules on the floorplan and the      make/layout.mk
                                  placement, and a picture of a stage
``clock-picture``                 the clk tree over the floorplan, from the final   make/layout.mk
                                  DEF
``eco-final``, ``patch-bad``      the functional ECO of the final layout, and the   make/eco.mk
                                  bad cases of its netlist comparison
``spare-eco``, ``spare-signoff``  the metal-only ECO on spare cells, its timing,    make/eco.mk
                                  and the whole sign-off of the changed chip with
                                  the scan shift through its chains
``signoff-scripts``               scan shift, memory BIST, reset from X, macro      make/gate_checks.mk
                                  read slack and latency on a stage's netlist
``sdf``, ``timing-sim``           the SDF of each corner and the timing runs of     make/timing_sim.mk
                                  the hand-off's routed netlist
``check-liberty-revisions``       the platform's core-cell Liberty against the      make/liberty_power.mk
                                  PDK's revision
``power-breakdown``               the sign-off's power of the workload by unit,     make/liberty_power.mk
                                  kind and clocking
``gds``, ``check-tm2``            the chip GDS with seal ring and fill, and its     make/gds_views.mk
                                  TM2.bR spacing
``views``, ``views-bad``          the hand-off views of section 2, and their bad    make/gds_views.mk
                                  cases
================================  ================================================  =====================

The includes of make/ are read in the order of the table, because each
one expands variables of those before it as it is read. The split of the
Makefile into these files changed no command, as the dry runs of run make1
show (runs/make1_split.rst).
