.. ============================================================================
.. goals1_outline_bist.rst : die area and March C- goals of the limits
.. ============================================================================

=======================================
goals1: die area and March C- cycles
=======================================

The locked limits hold two more goals: ``die_area_um2`` at most 4,190,000
um2, and ``bench_max_bist_cycles`` at most 5,999, that is March C- on all six
macros in under 6,000 cycles. The copy in ``signoff/`` was renewed (commit
f55f5f6) and the sign-off command run on the lock, the design, the
testbench and the goals. The die area is measured by the placement check,
so the first run, without it, could not judge that goal::

    error die_area_um2: this run measured no figure die_area_um2

Run goals1 added the placement check
(``--only lock,design,bench,goals,placement``) on the layout of commit
8303343::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    3 of 3 items passed, 44 s
    PASS  bench        15 of 15 items passed, 46 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_bist_cycles=5133 die_area_um2=4.1861e+06

The goals against the figures are given below.

======================  ===========  ===========  =============================
Goal                    Limit        Measured     Source
======================  ===========  ===========  =============================
Die area                4,190,000    4,186,116    DEF, 2,046 x 2,046 um
March C- cycles         5,999        5,133        testbench runs bist and
                                                  bist_fault, from start to done
======================  ===========  ===========  =============================

The die leaves 3,884 um2 of the goal, less than one micrometre on each side
of the square, so the die cannot grow. The whole runs signoff5 and later
judge both goals with every other check.
