.. ============================================================================
.. bist2_every_macro.rst : gate-level BIST failing on each macro
.. ============================================================================

==============================================
bist2: gate-level BIST failing on each macro
==============================================

Until commit 5b1477f, ``make check-bist-gate`` ran the gate-level BIST on a
fault-free chip alone, and its bad case put one stuck cell into u_wgt_b.
The fail path from the other five collars to ``bist_fail`` and BIST_RESULT
was never seen to report at gate level. A collar whose fail flag could not
rise would still pass the check, since a fault-free run expects that flag
low.

From commit 267dedd the check runs the pass case on the kit's SRAM model
and then one case per macro, with one stuck cell in that macro's copy of
the model. Each case must end with ``bist_done`` and ``bist_fail`` at the
pads, and BIST_RESULT read over SPI, as counted from the register map's bit
order (fail bits from bit 0, done bits from bit 8, u_coef_a first). A
missing log, a missing line or a value that is not a number makes the case
wrong. The stuck cells lie at the first or last word or bit of the array
in four macros and inside it in two, and each macro size is tested with
one cell stuck at 0 and one stuck at 1.

``make check-bist-gate check-bist-gate-bad
GATESIM_NETLIST=build/ternion/final/final.v`` ran on the routed netlist of
the final stage in the build folder (MD5 d31c1d6e18d5f69ad40e5aada77a289b)
and passed in 17.6 s::

    memory BIST on build/ternion/final/final.v
    timing: zero delay (cell models without specify blocks, untimed SRAM models)
    case      stuck cell       cycles bist_done bist_fail BIST_RESULT expected  failed    result
    pass      none             5133   1         0         0x3f00      0x3f00    none      ok
    u_coef_a  0 bit 63 at 0    5133   1         1         0x3f01      0x3f01    u_coef_a  ok
    u_coef_b  63 bit 0 at 1    5133   1         1         0x3f02      0x3f02    u_coef_b  ok
    u_tmpl_a  511 bit 15 at 1  5133   1         1         0x3f04      0x3f04    u_tmpl_a  ok
    u_tmpl_b  128 bit 7 at 0   5133   1         1         0x3f08      0x3f08    u_tmpl_b  ok
    u_wgt_a   1 bit 31 at 1    5133   1         1         0x3f10      0x3f10    u_wgt_a   ok
    u_wgt_b   300 bit 17 at 0  5133   1         1         0x3f20      0x3f20    u_wgt_b   ok
    memory BIST PASS: 7 of 7 cases as expected

The bad case ties the D input of ``u_collar_tmpl_b.fail`` to 0 in a copy
of the netlist and runs the same seven cases on it. The check failed on
u_tmpl_b alone, and the pass case still passed on the cut netlist::

    u_tmpl_b  128 bit 7 at 0   5133   1         0         0x3f00      0x3f08    none      WRONG: simulator exit 1, testbench FAIL, bist_fail 0, BIST_RESULT not as expected
    memory BIST FAIL: wrong u_tmpl_b

With the BIST_RESULT line dropped from the pass case's log and the log of
u_wgt_a removed, the summary gave ``pass ... WRONG: no BIST_RESULT`` and
``u_wgt_a ... WRONG: no log`` and failed.

The cases compare as follows.

==============================  =========================  ==========================
Case                            Before                     After
==============================  =========================  ==========================
Fault-free chip                 check-bist-gate            check-bist-gate
Stuck cell in u_wgt_b           bad case                   check-bist-gate
Stuck cell in the other five    not run                    check-bist-gate
Collar fail flag cut            not run                    bad case, must fail
Missing or unparsed result      not run                    bad case, must fail
==============================  =========================  ==========================

One simulation took 1.0 to 1.3 s of wall time at 3 threads, and
``make check-bist-gate`` took 10 s for its seven. The cases therefore
run one after another, with SIM_THREADS left at 3, and no parallel make
is used inside the target.

Not checked: every run is zero delay, with the cell models' specify blocks
off and the untimed SRAM models, so no path delay, SDF or timing check is
exercised. Each macro is tested for one stuck cell only, in the kit's
behavioural model, with no coupling or address faults. The collar's done
path was not cut. The whole sign-off run and the other targets of
``make signoff-scripts`` were not run again, except ``check-reset-x-bad``,
which uses the same netlist script and still failed as it must.
