.. ============================================================================
.. early1_spi_cs_n.rst : unbounded spi_cs_n crossing in the early run
.. ============================================================================

==========================================
early1: spi_cs_n into the clk domain
==========================================

The first early sign-off run on the placed DEF (commit e7d6d13 with the
constraints of that time) failed two checks::

    FAIL  constrained  24 of 26 items passed
      fail crossings/func: spi_sck to clk: no bound on the paths to
           u_core.u_spi_target.u_sync.stage1[2]$_DFF_PN0_/D
    FAIL  exceptions   2 of 3 items passed
      fail paths: 1 of 15 exceptions match no path in any mode

Cause: the SPI target armed itself in the clk domain from a synchronized copy
of spi_cs_n. That path starts at the pin, whose budget against spi_sck is
20 ns, so it could never meet the 8.5 ns bound on a crossing. A second arrival
against clk with the spi_sck one cut left the crossing without a bound, which
is what the check reported.

Fix (commit f385c3f): spi_cs_n no longer crosses into clk. The SPI frame state
is cleared by spi_cs_n alone, and a frame-valid flag in the spi_sck domain,
cleared by rst_n and set at the first bit of a frame, gates the request
toggles. A frame that was in progress during a reset sends nothing, which is
what the arming did before. The unit bench of the SPI target and register
file passed 499 of 499 checks after the change, including a reset in each of
the 48 bits of a write and a first write 0 ns after the reset ends.

==========  ============  ==========  ===========  ===============
Run         constrained   sdc         exceptions   Placed WNS (ns)
==========  ============  ==========  ===========  ===============
early1      24 of 26      34 of 34    2 of 3       +0.879
early2      26 of 26      34 of 34    3 of 3       +0.787
==========  ============  ==========  ===========  ===============

Synthesis gave 29,338 cells after the change. The early run leaves out slack,
legal placement and clock latencies, which only the whole run judges.
