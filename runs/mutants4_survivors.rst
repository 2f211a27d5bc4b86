.. ============================================================================
.. mutants4_survivors.rst : better tests for the survivors of the default draw
.. ============================================================================

================================================
mutants4: tests for the default draw's survivors
================================================

The mutants check on the default draw passed its bars at commit f55f5f6
(``signoff run signoff/ternion.toml --only mutants -j 4 -v``), with three
survivors over all modules and two in control logic::

    PASS  mutants      2 of 2 items passed, 247 s
      pass all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
      pass control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)
      note: survivor 14 (all): rtl/clock_mux.sv:12: u_core.u_clock_reset.u_sync_adc.u_bypass.select
            stuck at 0 at pin S of u_core.u_clock_reset.u_sync_adc.u_bypass.u_cell
      note: survivor 22 (all): rtl/march_collar.sv:169: '!write_next' stuck at 1 in
            'phase_next == MARCH && !write_next', in the logic of u_core.u_bist_ctrl.u_collar_tmpl_b.bist_ren
      note: survivor 31 (all): rtl/xtalk_lane.sv:34: u_core.u_xtalk_array.g_lane[4].u_lane.stage_first
            is never reset
      note: survivor 98 (control): rtl/march_collar.sv:169: u_core.u_bist_ctrl.u_collar_coef_b.write_next
            stuck at 0 in '!write_next', in the logic of u_core.u_bist_ctrl.u_collar_coef_b.bist_ren
      note: survivor 106 (control): rtl/noise_monitor.sv:68: 'run_seen && mon_valid' stuck at 0, in the
            logic of u_core.u_noise_monitor.run_over

The check builds its mutants from the RTL without assertions, so only a
run of the testbench, or a check in its macro models, can catch one. The
design and the draw are unchanged.

1. Test mode (survivor 14)
==========================

In test mode every reset comes straight from ``rst_n`` (interface section
11, plan section 6.4). With the bypass of the adc_clk reset synchronizer
stuck off, the ADC capture leaves its reset two clk edges after the rest of
the chip. No run used test mode, and after ``rst_n`` ACQ_EN is 0, so those
two samples are dropped in any case. A soft reset keeps ACQ_EN, and test mode must end
its hold on the data path and the capture at once.

The new run test_mode (commit cda07cd) sets the soft reset with ACQ_EN at 1,
stops adc_clk and raises ``test_mode``. It then drives one sample per clk
cycle, the first with both strobes. One pixel must leave as 16 results of
four bytes, read at the clk rate because the divider is bypassed, with
channels 0 to 15 and frame_start and line_start set. When ``test_mode``
falls the soft reset must hold the data path again, with DP_IDLE at 1, and
FIFO_OVERFLOW must be set, since the capture ran at twice the array's rate.
On the mutant the capture misses the strobe and no byte leaves::

    [11250.220 ns] CHECK FAILED: test mode: 0 bytes in 0 results, expected one pixel
    BENCH FAIL (1 failed checks)

2. BIST operations at the macros (survivors 22 and 98)
======================================================

March C- makes one operation per cycle, a read or a write of a solid
background (plan section 10.3). Survivors 22 and 98 hold A_BIST_REN high in
the write cycles of one collar. The macro then writes through, the
comparator sees the data just written, and BIST_RESULT is the same as on
the design, with or without the read fault of bist_fault.

The models of all three macro sizes now carry ``tb/sram_bist_check.sv``,
which reports a BIST access that is a read and a write at once, neither, or
a write of a mixed word (commit 96c8747). Before the chip's reset the
collar's flops hold any value, so a BIST run is judged only when A_BIST_EN
was low for 64 clk edges before it rose. Both survivors now fail the bist
and bist_fault runs::

    %Error: sram_bist_check.sv:52: Assertion failed in ternion_tb.dut.u_core.u_tmpl_b.u_macro.u_bist_check:
    ... BIST access with A_BIST_MEN 1, A_BIST_WEN 1 and A_BIST_REN 1 is not one read or one write

3. Lane first flag (survivor 31, equivalent)
============================================

``stage_first`` is read only through ``acc_base``, and the accumulator
of half h loads only when ``stage_valid[3+h]`` is set. Both registers shift
one stage per clk edge, and the reset clears ``stage_valid``. Every first
flag that the mutant keeps over a reset was already at stage 1 or beyond
when the reset fell, while every valid bit after the release entered at
stage 1 after it. The kept flags therefore always lie ahead of every valid
sample, and leave stage 4 before any sample reaches stage 3. This holds for
resets of any length, with clk running or stopped, so no port and no sound
assertion on the lane's outputs can see the mutant.

This is proved in ``formal/lane_first.sby`` (``make -C formal
proof-lane``), on a miter of the lane's stage registers: the design's
against the mutant's, whose flags may shift or hold during the reset, with
no assumption but a start in reset. PDR proves that ``stage_first &
stage_valid`` agree at stages 3 and 4 in every cycle. Its covers reach a
state with different flags (step 3), and the same miter with
``stage_valid`` also left without reset fails at step 1
(``make -C formal proof-lane-broken``). The miter copies the stage
registers of rtl/xtalk_lane.sv by hand, so it holds only as long as they
stay as they are.
Survivor 31 stays listed. The check's own proof did not decide it within
its minute.

4. Result
=========

The same command on the same default draw, at commit cda07cd, gave::

    PASS  mutants      2 of 2 items passed, 198 s
      pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
      pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
      note: survivor 31 (all): rtl/xtalk_lane.sv:34: u_core.u_xtalk_array.g_lane[4].u_lane.stage_first
            is never reset
      note: survivor 106 (control): rtl/noise_monitor.sv:68: 'run_seen && mon_valid' stuck at 0, in the
            logic of u_core.u_noise_monitor.run_over

The draw is the same mutant for mutant in both runs. The figures are given
below.

=====================  ===================  ===================
Figure                 Before (f55f5f6)     After (cda07cd)
=====================  ===================  ===================
all modules            27 of 30, 90.0%      29 of 30, 96.7%
control logic          18 of 20, 90.0%      19 of 20, 95.0%
survivors              14, 22, 31, 98, 106  31, 106
testbench runs         10                   11
time of the check      247 s                198 s
=====================  ===================  ===================

Survivor 106 remains in the control draw. It drops the early end of a
monitor run, so the run ends only at the next line's first set. The
interface lets a run end "at the latest when the following line starts",
so a run of the testbench can show the mutant only by waiting for an end
that the specification does not time. It is left for the specification to
decide.
