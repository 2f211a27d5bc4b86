.. ============================================================================
.. proof1_monitor_run_seen.rst : mutant 90 proved equivalent
.. ============================================================================

==========================================
proof1: the noise monitor's run_seen reset
==========================================

Mutant 90 of the mutants check leaves ``run_seen`` in rtl/noise_monitor.sv
without its reset. It survives every bench run, and the check's own proof
stopped at its frame limit without a result (run mutants7 in
`bench5_resets_monitor_end.rst`_, section 1). That record argues that the
reset value never reaches a pin: ``run_seen`` is read only in ``run_over``,
which is gated by state ACCUMULATE, and the edge that enters ACCUMULATE from
WAIT_LINE is a line begin, which opens the unit clock gate and loads
``run_seen`` from ``sample_accept``. This run proves that claim at commit
edf04d3 with ``make -C formal proof-monitor``.

1. The proof
============

formal/monitor_run_seen.sv instantiates the module twice. The second copy
is made by sed at build time (formal/monitor_run_seen.sed) and takes any
value for ``run_seen`` while ``rst_n`` is low, which covers a register that
keeps its value through a reset as well as one that loads on every clock
edge as the mutant's flop does. Both copies receive the same inputs, every
one free in every cycle (``test_enable`` included), and start in reset from
the same all-zero state. No other assumption is made about the inputs, so
none is needed from doc/interface.rst. The assertions compare running,
done, refused, overflow and read_data in every cycle, and a sixth compares
``run_seen`` and ACCUMULATE as ``run_over`` reads them. That sixth one is
the invariant of the argument above.

The clock gates are modelled as latch gates (formal/clock_gate_latch.sv),
and the proof script turns every register behind one into a register on
clk with the gate's enable. The gates of the line count and the sample
history are functional, so the open gate model of the other proofs would
have changed the module.

Register correspondence, run by induction before pdr, leaves every miter
output constant, so pdr proves each of them in frame 0::

    Proved output 4 in frame 0 (trivial).
    Proved output 5 in frame 0 (trivial).
    Property proved.  Time =     0.01 sec
    summary: engine_0 (abc pdr) returned PASS

The cover task reaches a state after reset in which the two ``run_seen``
differ (step 1), an end of a run through the ``run_seen`` term (step 3) and
a nonzero read_data after a run in function mode (step 24). The broken
copy (formal/broken_monitor_run_seen.sed) gives the free reset value to
``engine_active`` instead, and fails with a counterexample::

    summary:   failed assertion monitor_run_seen.a_done at monitor_run_seen.sv:84.5-84.72 step 5
    summary:   failed assertion monitor_run_seen.a_running at monitor_run_seen.sv:83.5-83.75 step 5

2. Results
==========

The runs are listed below, all under build/ctrl/formal on
one thread each. The last two were trials of the same harness and are not
kept as targets.

==========================================  ===========================  ================
Run                                         Result                       Time
==========================================  ===========================  ================
``proof-monitor``, prove                    PASS                         10 s
``proof-monitor``, cover                    3 of 3 reached               162 s
``proof-monitor-broken``                    FAIL at step 5, as required  19 s
pdr without register correspondence         read_data, overflow open     stopped at 7 min
correspondence without the sixth assertion  2 of 5 outputs open          stopped at 5 min
==========================================  ===========================  ================

``make proof`` with both targets passed in 3 min 18 s at edf04d3.

3. Not checked
==============

The mutants check was not run again, so mutant 90 still counts as a
survivor in its figures (29 of 30 over all modules at run mutants7), and
the bars are met with it. The proof starts both copies from zeros, as the
check's own proof does, and does not cover registers without reset that
power up differently in the two copies. The latch gate stands for the
library's gate cell by its function alone. The sixth assertion and the
covers name ``state``, ``run_seen``, ``run_over`` and ``line_begin`` inside
the module, and the sed scripts match the reset lines of ``run_seen`` and
``engine_active`` and the port line of ``rst_n``. The copy recipe stops
when one of those lines has changed. Its guards were seen to fail on RTL
copies with the ``run_seen`` reset line respaced and with the checks title
renamed, and the script's clock check failed with one gate conversion pass
instead of two. A renamed internal signal stops the proof with an
elaboration error.

.. _bench5_resets_monitor_end.rst: bench5_resets_monitor_end.rst
