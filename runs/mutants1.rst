.. ============================================================================
.. mutants1.rst : first mutant runs against the testbench
.. ============================================================================

=============================
mutants1: first mutant runs
=============================

The first run of the mutants check on the passing testbench (commit
c21caa1 without its last two checks) caught 23 of 30 mutants drawn over all
modules, against a bar of 85%, and passed the control-logic draw. Two
survivors had a failing case that the testbench could reach:

* ``rtl/reg_file.sv:200``, OVERSCAN_LAST never reset. No run wrote a value
  to it before a reset and read it after. resets_spi now writes a value
  other than the reset value to every writable register, asserts
  ``rst_n`` and reads all twelve registers back.
* ``rtl/page_ctrl.sv:47``, bit 1 of the in-flight count inverted on
  increment. With four sets per pixel the wrong count returns to 0 after
  every second set, so nothing showed. swaps now runs five-set pixels and
  writes to the page just left after a swap, which must land within 40
  cycles and show in the next pixels.

The second run (commit c21caa1) caught 25 of 30 (83.3%), still one under
the bar. The five survivors have no failing case that a testbench on a
fault-free chip can show:

=====  =====================================  ==========================================
No.    Mutant                                 Why no run fails
=====  =====================================  ==========================================
2      March data bit compared with another   the collar writes and expects the same
       phase code                             wrong pattern, which a good macro passes
20     BIST fail register cleared outside     shows only when a macro fails
       the launch cycle
22     BIST read enable high in write cycles  the macro writes through, and nothing
                                              reads the data out in that cycle
14     adc_clk reset bypass stuck off in      test mode only, and no run uses it
       test mode
31     stage_first of lane 4 never reset      flushed by the idle samples while clk
                                              runs in reset
=====  =====================================  ==========================================

The gate-level BIST check (``make check-bist-gate-bad``) does show a
failing macro, with a stuck cell in u_wgt_b, but it is not part of the
mutants check. The miss stands in signoff/pending with its figure.
