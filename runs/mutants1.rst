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

Three of them do show once a macro fails. The template macro now has a
model of its own in the testbench build (tb/sram_512x16_fault.sv): the
kit's behavioural core behind the macro's ports, with one read-data bit of
the instance that ``+sram_fault`` names held at a value at one address.
Without the plusargs it is the kit's model. The new run bist_fault holds
bit 5 of address 300 of u_tmpl_a at 0 and expects ``bist_fail`` high and
BIST_RESULT 0x3F04. A stuck-at-0 bit is found only by a March that writes
ones, so survivor 2, whose March writes zeros alone, fails this run, and
so does survivor 20.

The third run (commit c406b98) caught 27 of 30 over all modules
(90%) and 18 of 20 in control logic (90%), and the mutants check passes.
Survivors 14, 22 and 31 stand for the reasons in the table.
