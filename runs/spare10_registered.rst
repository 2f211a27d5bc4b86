.. ============================================================================
.. spare10_registered.rst : a registered change on the spares, signed off
.. ============================================================================

=================================================
spare10: a registered metal-only change, in whole
=================================================

Run spare10 takes the release 1.8 base (run lay18, final DEF
850f0da867bd) through the metal-only ECO stage with the stand-in change
eco/spare_registered.patch (``make spare-eco``, commit 0c5109f) and judges
the changed chip with the whole of signoff/ternion_spare.toml (``make
spare-signoff``), on its own GDS and against the base's final layout. The
change corrects two interrupt flags. FIFO_OVERFLOW and MON_OVERFLOW were
set by levels that hold until the data path reset and the next MON_START,
so a write of 1 was undone in the next cycle and irq stayed asserted. Each
flag now takes only the rise of its level, which two new registers on the
free-running clock hold, as BIST_DONE already does. The patch carries its
test in the saturation run, which fails on the unchanged RTL with 8 checks
(the first: FLAGS 0004 after a write of 1 to bit 2) and passes with the
change. A first try gave the test a bench run of its own, and the
sign-off's design check failed it, since the specification allows at most
12 runs; the test then moved to the end of the saturation run, after a
reset.

1. Mapping
==========

The comparison finds four changed pins: the D pins of the two new
registers, copied pin by pin and proved, and the D pins of flags[2] and
flags[9]. Their cones share the bus decode of the flag clear, which the
change leaves alone, so no one net mends both. Each took a way at a net of
its own, proved together with both pins checked: flags[9] behind net
_23754_ by an AND, flags[2] at net _23769_. From build/ternion_eco/spare/
plan.rpt::

    compared gates       3
    mapped gates         14
    nets driven anew     1
    pins moved           5
    changed pins         4
    dead cells tied      1

The first try, with the flag gate's enable changed too, mended three pins
at two nets, and the sign-off's equivalence found u_reg_file.flags[2]
wrong on the changed chip: the joint proof had checked only the pins that
the mended nets reached, and flags[2] lay behind neither. The proof now
checks every pin of the group (commit 0c5109f), and the change keeps the
gate's enable on the levels, so that it touches the two D pins alone.

Both flops went to cluster c2_r4, beside the register file, and share its
gate, which an inverter of c1_r4 enables. Each is wired as given below.

========================  ===================================  ===================================
Item                      fifo_overflow_seen                   mon_overflow_seen
========================  ===================================  ===================================
Spare flop                spare_c2_r4_flop1, 65 um from its    spare_c2_r4_flop0, 140 um from its
                          source                               source
Clock                     spare_c2_r4_gate0 on leaf            the same
                          clknet_leaf_22__00246_, as the base
                          left it
Scan, between             mon_read_index[5] and bus_rdata[0]   bus_rdata[0] and mon_read_index[4]
                          of chain 5                           of chain 5
Delay cells               spare_c2_r4_delay2 and delay3        spare_c2_r4_delay0 and delay1
========================  ===================================  ===================================

Chain 5 grows from 718 to 720 flops, and the chains stay at 717 to 720,
0.42% apart. The router closed the 26 touched nets in one round, on Metal1
to Metal3 alone, with no violation. The layout comparison
(build/ternion_eco/final/changes.rpt) counts no cell added, removed,
resized or moved, and the layers from Metal4 up held but for the wires that
the rerouted nets gave up.

2. Timing
=========

Each corner was timed alone on the final DEF and its extracted wires
(flow/ternion/spare_timing.tcl). In the shift mode at the fast corner the
new flops meet hold at SCE by 0.783 ns, since the base repaired and signed
off their scan enable, and the shift paths through their delay cells by
0.300 ns into them and 0.215 ns out of them, against the chip's 0.08 ns.

=============================================  ==========  ==========
Hold in the shift mode (ns)                    slow        fast
=============================================  ==========  ==========
spare_c2_r4_flop0, SCE                         +1.973      +0.783
spare_c2_r4_flop0, SCD                         +0.815      +0.300
spare_c2_r4_flop1, SCD                         +1.039      +0.381
bus_rdata[0], SCD, after flop1                 +0.928      +0.311
mon_read_index[4], SCD, after flop0            +0.662      +0.215
=============================================  ==========  ==========

The paths through the spares meet setup by 1.935 ns at the slow corner and
hold by 0.212 ns at the fast one, in func. The whole sign-off of the changed chip times every mode and corner on its
own extraction: setup +0.231 ns and hold +0.115 ns, the base's own figures,
with the core power on the workload at 7.657 mW (7.642 mW in the base).

3. Result
=========

The first whole run of signoff/ternion_spare.toml (commit 0c5109f) passed
30 checks, the equivalence, the frozen check, DRC and LVS on the changed
chip's GDS, timing in every mode and corner and the bench with the change's
test among them, and failed only the record check, since runs/signoff.csv
had no row for ternion-spare. The run with ``--record`` wrote those rows
and gave the verdict below, in 93 minutes beside two other sign-off runs::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       9 of 9 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          26 of 26 items passed
    PASS  slack        63 of 63 items passed
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ternion-spare: 30 passed; not applicable: rebuilt, levels, faults, record

The scan shift through the changed chains passed (8 chains, 1,696 steps at
40 ns, build/gatesim_spare). Row spare_eco_m1 of ``signoff/pending``, kept
since release 1.3 (run spare5), is closed by this run. Not run: the timing
simulations with delays and the GDS comparison by layer (``make
check-spare-fill``) of the changed chip.
