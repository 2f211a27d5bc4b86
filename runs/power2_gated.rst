.. ============================================================================
.. power2_gated.rst : the clock-gated layout of release 1.2
.. ============================================================================

===================================================
power2: the clock-gated layout of release 1.2
===================================================

Release 1.2 is a new layout of release 1.1's function, on the same pad
ring, pinout and outline, built from scratch from the gated RTL (plan
sections 9.3 and 9.4). Run power2 is its sign-off with ``--record`` in the
project's home on commit 553bd94 (run so10), whose final DEF has the MD5
sum 5971ed471099. The layouts that led to it are given in section 3.

1. Power
========

The workload power at the typical corner in mode func, broken down by
``make power-breakdown`` (scripts/power_breakdown.py) as in run power1, is
given below for both releases.

===========================  =================  =================
Kind                         Release 1.1 (mW)   Release 1.2 (mW)
===========================  =================  =================
Clock buffers and inverters  3.746              1.608
Clock gates                  0.272              0.177
Clock muxes                  0.003              0.003
Register clock pins          5.333              1.299
Register data                1.533              1.551
Combinational logic          1.164              1.170
Macros (sign-off)            0.207              0.194
Core                         12.258             6.002
Pads                         9.017              9.017
Chip                         21.275             15.018
===========================  =================  =================

The core draws 6.002 mW against the goal of at most 10.4 mW, 49% of
release 1.1's 12.258 mW, and the workload's energy falls from 8,995 to
6,350 nJ. The registers clocked in every cycle fall from 934 to 44
(27 loading and 17 holding, 0.252 mW), and the 5,250 registers behind
gates draw 2.035 mW. The 36 clock buffers that reach registers of several
classes draw 0.553 mW, where release 1.1's 92 such buffers drew 1.834 mW,
and the 59 that clock more than one unit draw 0.775 mW against 2.350 mW.

The largest units are now the crosstalk array (2.654 mW, of which 1.469 mW
in its gated registers, open in 16.8% of the cycles) and the input FIFO
(0.722 mW), whose adc_clk side samples the ADC bus in every cycle of the
run, with acquisition on or off. The noise monitor falls from 1.373 to
0.010 mW and the weighting unit from 1.849 to 0.430 mW.

The sign-off's macro figure is 0.194 mW. Counted as in run power1
(``make macro-reads``, the reads times the Liberty's read energies), the
macros draw 1.48 mW in reads, writes and leakage, against 1.61 mW in
release 1.1, because the weighting unit reads each weight word once. With
the other pins' internal power of about 0.02 mW, the corrected core power
is 6.002 - 0.194 + 1.50 = 7.31 mW, against 13.68 mW for release 1.1. tool:
the sign-off's power analysis weighs the macros' state energies by
independent pin duties (run power1, section 6), so its macro figure stays
low by a factor of about 7.7.

The static IR drop of the sign-off is 0.727 mV (0.061%) on VDD and 0.593 mV
(0.049%) on VSS. Scaled by hand to the corrected core power, as in run
power1, it is 0.89 mV (0.074%) on VDD, far within 36 mV.

2. Timing and clock tree
========================

Every check of the sign-off passed (29 passed, frozen, rebuilt, levels,
faults and record not applicable). The worst paths are listed below.

=========================  ==========  =========================================================
Check                      Slack (ns)  Path
=========================  ==========  =========================================================
setup, func, slow          +0.399      u_core.u_bist_ctrl.fail to the bist_fail pin
setup, func, slow (core)   +0.673      a lane's stage_first[4] to its accumulator[35]
hold, every mode, fast     +0.046      u_core.u_xtalk_array.second_word[2] to u_coef_b A_ADDR[3]
macro read, slow           +1.176      u_wgt_b's A_DOUT to its capture register (ECO stage)
=========================  ==========  =========================================================

The sign-off's report gives::

    slack setup/func/slow_1p08V_125C 0.67344 ns (at least 0), ...stage_first[4]$_DFF_PN0_/Q to ...accumulator[35]$_DFF_P_/D
    slack output_setup/func/slow_1p08V_125C 0.39884 ns (at least 0), u_core.u_bist_ctrl.fail$_DFFE_PN0P_/Q to bist_fail
    slack hold/func/fast_1p32V_m40C 0.045749 ns (at least 0), u_core.u_xtalk_array.second_word[2]$_DFFE_PN0P_/Q
        to u_core.u_coef_b.u_macro/A_ADDR[3]
    clocks port_skew/func/slow_1p08V_125C/clk 0.40736 ns (at most 0.5), u_core.u_bist_ctrl.done$_DFFE_PN0P_/CLK
        at 1.436, mean 1.843; 0 of 3 port registers over
    ir drop/VDD 0.060583 % (at most 3), 0.727 mV at _42825_ (1213.44, 1138.2)
    SIGNOFF PASS ternion: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The status registers lead the tree so that their pins meet the 1.0 ns
output budget into 10 pF (clock stage, status_clock_lead). Sign-off holds
registers on port paths to 0.5 ns of clk's mean arrival, and bist_done
stands 0.407 ns ahead of it at the slow corner. The SRAM clock pins lead
their capture registers by 0.070 to 0.274 ns. Where a macro trailed its
gated capture registers, the clock stage put one buffer at the capture
gate's output (u_coef_a and u_wgt_a, figure sram_capture_ROLE).

The clk tree spreads its plain registers over 0.330 ns at the slow corner
(0.131 ns at the fast corner), above the builder's bound of 0.15 ns and
the 0.277 ns of release 1.1. Of the 5,290 plain registers, 4,911 lie
between 1.85 and 2.00 ns. The late end is the read capture registers of
u_coef_a and u_wgt_a (2.06 to 2.15 ns), whose branch the clock stage
deepened so that they trail their macro, and a few gated branches of the
register file. The early end is the lanes' sample registers (1.82 ns),
whose branch starts at the array's unit gate on the trunk. The
sign-off's clock checks pass in every mode and corner, with a clock-pin
slew of at most 60.8 ps at the typical corner.

Scan keeps eight chains of 717 and 718 flops (0.14%). The routed cells
number 36,149 without fill (61.4% of the core with the macros), against
34,671 in release 1.1, since the 168 gates and their branches add clock
buffers.

The routed chip is drawn in doc/figures/ternion_routed.png (``make picture
PICTURE_STAGE=final``).

3. Layouts that decided something
=================================

The runs below led to the layout above. Each ran the flow from
synthesis to the ECO stage (about 3 minutes).

=========  ===========================================================  =========================================
Run        Change                                                       Result
=========  ===========================================================  =========================================
gate1      first gates: control units and array, capture registers      ECO stage stopped: u_tmpl_a out of its
           still free                                                   clock lead (0.157 to 0.343 ns)
gate2      all gates, capture registers behind their own gate           clock stage: u_wgt_a and u_wgt_b led by
                                                                        their capture registers (-0.048 and
                                                                        -0.027 ns), 2 lead faults
gate3      capture branch deepened where the macro trails               leads 0.07 to 0.33 ns; irq pin -0.182 ns
                                                                        and bist_fail -0.061 ns in the flow, irq
                                                                        behind the flag gate
gate4      irq back on the free tree, status registers 0.5 ns ahead     flow +0.122 and +0.061 ns; sign-off so9
                                                                        failed clocks: bist_done 0.516 ns ahead
                                                                        of the mean (bound 0.5)
skew1      macro clock pins lifted up the tree instead of the capture   spread 0.290 ns, but setup -0.253 ns on
           branch deepened                                              the weighting multiplier and two leads
                                                                        over 0.3 ns after routing; not kept
skew2      status registers hung by a window on clk's mean arrival      only 1 of 3 found a net; global route
                                                                        kept 4 tracks of overflow; not kept
power2     status registers 0.4 ns ahead                                flow +0.051 and +0.057 ns; sign-off
                                                                        SIGNOFF PASS (so10)
=========  ===========================================================  =========================================

Run gate4's power (15.015 mW, core 5.998 mW) differs from power2's only by
the status registers' taps. The first gated layout also showed that the
flow's SRAM lead rule must see the capture gates, which the plan's review
had asked about (doc/design_review.rst, finding P10).

3.1 Sign-off runs
-----------------

Run so10 wrote runs/signoff.csv (commit a73f9b1 holds it). Run so11 is
``make signoff`` from a clean checkout of a73f9b1 with an empty build
folder. It rebuilt the same final DEF (MD5 5971ed471099) in 29 minutes,
and gave::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ternion: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    scan chains: 8 chains, 5737 flops, 717 to 718 long, spread 0.14 %, 0 faults
    scan shift PASS: 8 chains, 1692 steps at 40 ns
    memory BIST PASS: 7 of 7 cases as expected
    reset X PASS: 6 outputs known for 5000 ns after a 100 ns reset
    ok   latency 21 cycles, limit 32
    TM2.bR  0 violations: lines over 5 um wide keep 5 um to neighbours beside them for more than 50 um

with every bad case failing as it must. Run rel3 is ``signoff run
signoff/ternion.toml --release`` in the project's home on a73f9b1, on the
same layout, in 13 minutes::

    PASS  mutants      2 of 2 items passed, 550 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ternion: 30 passed; not applicable: frozen, rebuilt, levels, faults

4. Testbench, mutants and coverage
==================================

The locked testbench passes its 12 runs on the gated RTL in the sign-off
(two-state, from zero) and in the simulator with the RTL's assertions on
and every register starting at 1 (``make check-bench-ones`` on 54e6fbc,
12 of 12). Coverage is 99.58% of lines and 98.50% of branches (99.56% and
98.69% in release 1.1). The uncovered branches are the noise monitor's
sum saturation (lines 273, 274 and 306), the else of its line 121, and
the else of ``if (push)`` in out_tx (line 93), which the pointer gate now
opens only with a result to queue or the overflow flag set.

The mutants check caught 29 of 30 and 19 of 20 (bars 26 and 14). The two
survivors are lost resets::

    survivor 3 (all): rtl/xtalk_array.sv:260: u_core.u_xtalk_array.reset_done is never reset
    survivor 90 (control): rtl/noise_monitor.sv:152: u_core.u_noise_monitor.run_seen is never reset

In the sign-off's bench every register starts at 0, which is the reset
value of both, so no run sees the lost reset. A better test would start
these registers at 1 or reset them in mid-run, but the testbench is locked
for this release, so both stand as survivors.

5. Not checked, and weak points
===============================

The clk tree's spread stays over its bound (section 2), and two of the
three trials to narrow it were not kept. The status pins keep less setup
margin than in release 1.1 (+0.399 ns against +0.580), since the gated
tree puts clk's mean arrival later and the port-skew bound limits their
lead. The hold margin is +0.046 ns (+0.063 before). The macro power is
corrected by hand from read counts on the RTL, as in run power1, and the
IR analysis was not run again at the corrected current. Run gate1's
figures come from a layout built before the capture registers were gated,
so it shows the lead rule only, not the power.
