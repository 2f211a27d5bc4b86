.. ============================================================================
.. bench1_first_pass.rst : first pass of the chip testbench on the RTL
.. ============================================================================

=====================================
bench1: first pass of the testbench
=====================================

The first sign-off run of the testbench on the whole RTL (commit f385c3f,
``signoff run signoff/ternion.toml --only lock,design,bench``) passed seven of
its nine runs::

    OPEN  bench        12 of 14 items passed, 58 s
      fail run/test=swaps: BENCH FAIL (25 failed checks) ... pixel 11: got
           ch 0 value 40851 ..., expected ch 0 value 27626
      fail run/test=spi: BENCH FAIL (2 failed checks) ... register 7 after
           reset reads 0000, expected 0400

All three causes lay in the testbench, not in the RTL.

Register 7 (LINE_LENGTH) and register 0xB (MON_LINES) read 0 after reset.
Both sit on gated clocks and reset to a value other than 0. The testbench
held ``rst_n`` low from time 0, and the simulator fires an asynchronous clear
only on an edge, so these registers kept their start values. The power-up
now holds ``rst_n`` high for 100 ns, with both clocks running, before it
falls. A later pass (commit 748debc) does the same for ``spi_cs_n``, which
clears the SPI frame state by its level.

In the swap race, the command word reached the chip as the second and third
words of the previous FLAGS write. The host task raised ``spi_cs_n`` and the
next race round started a fork in the same time step, and the simulator lost
that edge in the testbench and in the design alike. The host now waits 1 ns
after raising ``spi_cs_n``.

With those fixed, the run stopped at its 3 ms watchdog in the fast burst
after a swap. The burst waited for 256 samples of two pixels that carry 128.
The swap was also requested before the pixels, so it took place at the
first pixel and no set of the old page was in flight when the burst came,
and the host's word buffer was overwritten by the FLAGS clear before the
words were written again. The case now requests the swap inside the first
pixel, so it takes place at the third, and sends the burst 12 samples
before that pixel boundary at 250 MHz. Three words are refused while the
swap is pending, one waits for the old page's last set, and two are
dropped as overruns, as doc/interface.rst section 8 requires.

====================  ==============  ============
Run                   Before          After
====================  ==============  ============
spi                   2 failed        pass
swaps                 25 failed,      pass
                      watchdog
other seven runs      pass            pass
====================  ==============  ============

Figures of the passing run (commit c21caa1): throughput 50.000 MS/s,
latency 21 cycles, March C- in 5,133 cycles from the last SPI bit of the
start command. The nine runs take 49 s of sign-off time together, of which
about 15 s is simulation and the rest the build. Gate-level runs of the
testbench are not made yet, since the sign-off check needs the routed
netlist.
