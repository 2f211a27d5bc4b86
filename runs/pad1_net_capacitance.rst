.. ============================================================================
.. pad1_net_capacitance.rst : extracted capacitance of the bond pad nets
.. ============================================================================

=======================================
pad1: capacitance of the bond pad nets
=======================================

Every bond pad net of the release 1.0 layout (``build/ternion/final``, the
layout of run release1) holds 1.8352 pF in final.slow.spef and 1.4419 pF in
final.fast.spef, which is 1.64 pF before the corner scales of 1.12 and 0.88
that ``write_scaled_rules`` applies. Run pad1 traced where that capacitance
comes from, compared it with the kit's data and timed the outputs with it
and with an estimate from the kit. The figure is an artifact of the
extraction, and the kit's data give about 0.16 pF.

1. The nets in the SPEF
=======================

There are 32 bond pad nets, one for each signal pad, and all hold the same
total whatever the pad cell or the side of the die. The DEF holds them as
special nets without a single wire. Each connects the pad cell's pin, the
bond pad's pin and the port::

    - bist_done ( PIN bist_done ) ( u_pads.u_pad_bist_done.u_cell pad )
      ( IO_BOND_u_pads.u_pad_bist_done.u_cell pad ) + USE SIGNAL ;

The SPEF puts the capacitance on the three pin nodes, with no other node::

    *D_NET *22628 1.8352
    *CONN
    *P bist_done O
    *I *57150:pad B *D sg13g2_IOPadOut16mA
    *I *57370:pad I *D bondpad_70x70
    *CAP
    1 *57150:pad 1.3784
    2 *57370:pad 0.450504
    3 bist_done 0.00629947
    *RES
    1 *57150:pad *57370:pad 6.0471
    2 *57370:pad bist_done 2.15846
    *END

The only metal of such a net is therefore pin geometry. The shapes are
listed below, from the flow platform's LEF files and the final DEF.

=============================  ===================  =====================
Shape                          Layers               Size (um)
=============================  ===================  =====================
Pin ``pad`` of bondpad_70x70   Metal2 to TopMetal2  70 x 70 on each layer
Pin ``pad`` of the pad cell    Metal2 to TopMetal2  70 x 3 on each layer
Port of the DEF                Metal5               70 x 3
=============================  ===================  =====================

The pad cells are sg13g2_IOPadOut16mA for the outputs and sg13g2_IOPadIn
for the inputs, with the same pin. The LEF of the bond pad also holds
obstructions on Metal1 to TopMetal2 over the whole pad, and the pad cells
hold obstructions over the whole cell.

2. How the shapes enter the extraction
======================================

The final stage's extraction was repeated by the layout tool on final.def
with rc_slow.rules, first unchanged and then with edited copies of
bondpad_70x70.lef and sg13g2_io.lef in the build folder. The Liberty files
are read before the layout, as ``open_stage`` does. The unchanged run gives
1.8352 pF on bist_done, as the SPEF does. Removing the obstructions of the
bond pad or of every pad cell changes nothing. A bond pad pin of half the
area on every layer gives 0.935 pF, so the figure follows the pin area.

The contribution of each layer was found by giving the bond pad pin a full
plate on that layer alone, with a 70 x 1 um strip on Metal5 and TopMetal2 to
keep the net connected (0.0319 pF without a plate). On those two layers the
plate takes the strip's place. The table gives each
plate's share at the nominal scale (slow figure divided by 1.12), next to the
kit's figure for the same plate alone over the substrate (area and
perimeter values of the kit's magic extraction rules, section 3).

==========  ==============  =====================  =======
Layer       Extracted (fF)  Kit, plate alone (fF)  Ratio
==========  ==============  =====================  =======
Metal2      395             99                     4.0
Metal3      373             68                     5.5
Metal4      401             52                     7.7
Metal5      382             43                     8.9
TopMetal1   38              38                     1.0
TopMetal2   21              25                     0.9
==========  ==============  =====================  =======

The six plates add up to 1.61 pF, and the strips and the port make up the
rest of the 1.64 pF. The top metals agree with the kit. Metal2 to Metal5
each hold about 80 aF/um2 whatever their height, where the kit gives 18 to
7 aF/um2. The rules are the kit's own (the platform's rcx_patterns.rules is
the same file as ``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``),
and their tables hold one width per layer, 0.2 um for Metal2 to Metal5 and
1.64 and 2.0 um for the top metals, so a 70 um plate lies far outside them.
With the kit's magic-derived rules (ihp-sg13g2.nom.magic.rules) the same
extraction gives 0.339 pF, close to the 0.324 pF that the six plates hold
when each is taken alone.

Two further results were seen and not explained. A pin on TopMetal2 alone,
or on Metal5 alone, leaves the 32 nets open for the extraction, which then
stops with 32 faults and keeps no parasitics. Without the Liberty files read
first, the same database gives 0.021 pF on every bond pad net, whatever the
layers of the bond pad pin.

3. Kit figures and estimate
===========================

The kit's GDS of bondpad_70x70 holds full 70 x 70 um plates on Metal2 to
TopMetal2, via arrays from Via2 to TopVia2 and the passivation opening, and
no Metal1. In the chip GDS nothing lies under the bond pads (no Metal1,
active or poly), so the pad stands over the substrate. The figures below
were read from the kit.

=================================================  ==========================
Source                                             Metal2 to the substrate
=================================================  ==========================
magic extraction rules, nominal                    18.18 aF/um2, 34.80 aF/um
magic extraction rules, high C variant (hrhc)      19.56 aF/um2, 38.04 aF/um
Technology LEF (CPERSQDIST, EDGECAPACITANCE)       18.1 aF/um2, 44.7 aF/um
Parallel plate, 1.88 um of oxide (er 4.1)          19.3 aF/um2
=================================================  ==========================

The plates of the stack are one net, so those above Metal2 face only the
Metal2 plate under them and add no area capacitance to the substrate. They
add side fringe, which is taken here at the full perimeter value of each
layer as if nothing shielded it. The estimate for one bond pad net, at the
nominal scale, is built up below.

===================================================  =========
Part                                                 fF
===================================================  =========
Metal2 plate, 4900 um2 at 18.18 aF/um2               89.1
Metal2 edge, 280 um at 34.80 aF/um                   9.7
Edges of Metal3 to TopMetal2, 280 um at 156.5 aF/um  43.8
Pad cell pin strip, 70 x 3 um, area and outer edge   18.4
Total                                                161
===================================================  =========

The estimate is 0.16 pF, or 0.179 pF and 0.141 pF with the flow's corner
scales. Coupling to the next bond pads, 22 um away or more, is a few fF and
was left out. The pad Liberty of the PDK gives the pin ``pad`` of sg13g2_IOPadIn
0.221 pF (slow), for the whole input cell, and gives the output cell's pin
none, since its delay tables are indexed by the load from 1 to 15 pF.

4. Cause and correction
=======================

The 1.64 pF is not the kit's physics. The extraction takes the bond pad's
pin on each of its six layers as a plate of its own over the substrate, and
gives each plate on Metal2 to Metal5 four to nine times the kit's
capacitance. The true net holds about a tenth of the figure.

A later layout should not take the bond pad nets from the pattern
extraction. After ``write_corner_spefs`` has extracted a corner, the 32 nets
can be given the kit's figure, 0.16 pF scaled like the rest of the corner,
as scripts/pad_net_spef.py does. A smaller bond pad abstract does not mend
it alone, because a Metal2 plate by itself is already four times too high
and a pin without the lower layers leaves the nets open.

5. Timing with each figure
==========================

The SPEF copies with the estimate were written by::

    python3 scripts/pad_net_spef.py build/ternion/final/final.slow.spef \
      build/pad1/estimate.slow.spef --cap 0.179 --ports PORTS
    python3 scripts/pad_net_spef.py build/ternion/final/final.fast.spef \
      build/pad1/estimate.fast.spef --cap 0.141 --ports PORTS

where PORTS names the 32 pad ports. Each prints the nets it changed, for
example ``bist_done 1.8352 0.1790``, and 128 lines of the copy differ from
the original (the total and three node capacitances of each net). On a SPEF
written by OpenROAD's own extraction of final.def, which leaves the special
nets out, the script stops::

    python3 scripts/pad_net_spef.py build/pad1/re_slow.spef build/pad1/bad.spef \
      --cap 0.179 --ports PORTS
    pad_net_spef: build/pad1/re_slow.spef has no bond pad net on adc_clk
    adc_data[0] ... spi_miso (0 bond pad nets found)
    exit status 2

The outputs were then timed in OpenROAD by scripts/pad_net_timing.tcl
(commit 663de0b), reading final.def with the LEF files of the flow and the
Liberty files of the sign-off configuration, in mode func and in mode shift,
once for each corner and SPEF::

    TIMING_MODE=func TIMING_CORNER=slow \
      TIMING_SPEF=build/ternion/final/final.slow.spef \
      TIMING_DEF=build/ternion/final/final.def \
      TIMING_PORTS="out_data[0] ... out_valid out_clk bist_done bist_fail irq spi_miso" \
      openroad -no_init -exit -threads 4 scripts/pad_net_timing.tcl

The same script, given the SPEF of OpenROAD's extraction, stops with
``pad_net_timing: net bist_done has no wire capacitance`` and exit status
2. The results are given below, with setup at the slow corner and hold at
the fast one. Clock to pad is the arrival at the port less the launching
clock edge, clock tree included. out_clk is the source of a generated clock
in func and has no check there, so its row is from mode shift, where every
output is timed against clk.

=============  =======  =======  =======  =======  =======  =======  =======  =======
Port           Setup slack (ns)  Clk to pad (ns)   Hold slack (ns)   Clk to pad (ns)
               slow              slow, max         fast              fast, min
-------------  ----------------  ----------------  ----------------  ----------------
               1.84 pF  0.18 pF  1.84 pF  0.18 pF  1.44 pF  0.14 pF  1.44 pF  0.14 pF
=============  =======  =======  =======  =======  =======  =======  =======  =======
out_data[0]    +3.587   +3.600   8.197    7.890    +2.332   +2.362   2.766    2.664
out_data[1]    +3.614   +3.626   8.170    7.863    +2.328   +2.358   2.762    2.660
out_data[2]    +3.626   +3.638   8.158    7.851    +2.325   +2.354   2.759    2.657
out_data[3]    +3.621   +3.633   8.163    7.856    +2.326   +2.356   2.760    2.658
out_data[4]    +3.580   +3.593   8.204    7.897    +2.339   +2.369   2.773    2.671
out_data[5]    +3.576   +3.588   8.208    7.901    +2.340   +2.370   2.774    2.672
out_data[6]    +3.565   +3.577   8.219    7.913    +2.340   +2.370   2.774    2.672
out_data[7]    +3.588   +3.600   8.196    7.889    +2.339   +2.368   2.773    2.670
out_valid      +3.586   +3.598   8.198    7.891    +2.340   +2.369   2.773    2.671
out_clk/shift  +2.060   +2.385   7.690    7.365    +22.893  +22.777  2.943    2.827
bist_done      +0.319   +0.626   6.941    6.635    +2.257   +2.155   2.307    2.205
bist_fail      +0.253   +0.560   7.007    6.700    +2.288   +2.186   2.338    2.236
irq            +0.318   +0.625   6.942    6.636    +2.267   +2.165   2.317    2.215
spi_miso       +17.328  +17.634  7.422    7.116    +2.325   +2.222   2.375    2.272
=============  =======  =======  =======  =======  =======  =======  =======  =======

The estimate takes 0.3 ns off every output at the slow corner and about
0.1 ns at the fast one. The pad cell's own delay into the 10 pF board load
of ternion_common.sdc falls from 4.791 to 4.496 ns on bist_done (slow), and
from 1.485 to 1.391 ns (fast, min). The status outputs and spi_miso gain
0.31 ns of setup slack and lose 0.10 ns of hold slack. The output bus moves
by about 0.01 ns in setup and 0.03 ns in hold, because the forwarded clock
out_clk passes through a pad of the same kind and moves with it. Every
output meets setup and hold both ways.

One corner is timed per session. With both corners in one session,
OpenSTA took the latency of the generated clock out_clk from the other
corner (1.833 ns of fast pad delay in a slow setup check), which gave the
output bus -0.088 ns of setup and -1.718 ns of hold slack.

Run signoff5 gives bist_fail +0.580 ns with 4.489 ns in the pad, close to
the estimate's column and not to the extracted one. OpenSTA reading
final.v, which leaves the bond pads out, warns that the bond pad node is
not found (warnings 1648 and 1650) and drops the parasitics of the net
(``Wire capacitance: 0.0000`` on bist_fail). It gives bist_fail +0.627 ns
with 4.483 ns in the pad, so timing from the Verilog netlist sees no pad net
capacitance at all.

6. Not checked
==============

The extraction's own treatment of wide pin shapes is known only from the
runs of section 2, and the two results at their end are unexplained. The
estimate comes from the kit's area and perimeter values, and no field
solver was run. The inputs' timing, the typical corner, the timing
model of the views and the other wide shapes of the layout (SRAM pins, the
supply rings) were not checked. How the sign-off command reads the bond pad
nets was not examined, and sign-off was not run again. The LEF copies of
section 2 stood in the build folder and are not kept.
