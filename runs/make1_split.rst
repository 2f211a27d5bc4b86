.. ============================================================================
.. make1_split.rst : the Makefile split into make includes
.. ============================================================================

=========================================
make1: the Makefile split into includes
=========================================

1. Split
========

The top Makefile held every area of the flow in 1,552 lines. Run make1
moves each area into an include of make/ and leaves the top Makefile with
the settings that every area reads, the content stamps, the landing checks
(``make ci``), the 117.5 MHz timing and the sign-off (``make signoff``).
tools/tools.mk is still read first, so ``make`` without a target still
synthesizes the design. Every recipe line is the same text as before. The
only lines that moved out of their area are ``HANDOFF_DIR ?= $(LAYOUT_DIR)``
and the sentence that describes it, which went from the functional ECO to
the top, because the picture in make/layout.mk reads it with ``:=`` before
the ECO include is read.

The files and their line counts are given below.

=========================  ==================================================  =====
File                       Area                                                Lines
=========================  ==================================================  =====
Makefile                   common settings, content stamps, landing checks,    103
                           117.5 MHz timing, sign-off
make/layout.mk             layout stages, floorplan check, picture             58
make/eco.mk                functional ECO, metal-only ECO                      322
make/gate_checks.mk        gate-level checks                                   396
make/timing_sim.mk         timing simulation                                   398
make/liberty_power.mk      Liberty revisions, power breakdown                  144
make/gds_views.mk          GDS, hand-off views                                 161
=========================  ==================================================  =====

The seven files hold 1,582 lines against the 1,552 before, the difference
being the banners of the includes, the lines that read them and the comment
of HANDOFF_DIR, less the blank lines between moved sections. The includes are
read in the
order of the table, which is the order of the sections before, so every
``:=`` assignment, ``$(eval ...)`` and rule line expands as it did. Only
the floorplan check and the picture are read earlier than before, and
neither reads a variable of the ECO.

2. Comparison
=============

Each side ran in a fresh clone with an empty build/ folder, at one path
(/var/cache/ternion/mksplit/clone), first the clone at 5bc91d4 and then the
clone of the split, so that the paths in the outputs are the same. A
stand-in for the sign-off command came first in PATH and printed its
arguments, because ``make -n`` runs the recipe line of ``signoff`` that
holds ``$(MAKE)``, and with it a sign-off run on the whole design. The
commands for each side were:

.. code-block:: sh

   git clone -q /work/main /var/cache/ternion/mksplit/clone
   cd /var/cache/ternion/mksplit/clone && git checkout -q COMMIT && mkdir build
   export PATH=/var/cache/ternion/mksplit/stub:$PATH
   make -n -k TARGET > ../out/SIDE/TARGET.txt 2>&1
   make -p -q > ../out/SIDE/database.raw 2>&1

and then ``diff out/before/TARGET.txt out/after/TARGET.txt`` for each
target. The four required targets gave the results below.

==========  =====  ==================================  ==================================  =========
Target      Lines  MD5 before                          MD5 after                           Diff
==========  =====  ==================================  ==================================  =========
ci          104    96f22b6c33bacb7daab9023dba063e4c    96f22b6c33bacb7daab9023dba063e4c    empty
final       41     26a3dd19047ddc803e701da024127cd2    26a3dd19047ddc803e701da024127cd2    empty
views       83     add0a84c6d44fb7fc851e2f2d2052286    add0a84c6d44fb7fc851e2f2d2052286    empty
signoff     1137   04d76524629c169296301ef04af8b6a5    d6a1ab37de4c75cad25ac1a0f7774959    5 lines
==========  =====  ==================================  ==================================  =========

The five lines of signoff are the file and line that make names in its
own error messages, and no command differs. The whole diff is:

.. code-block:: text

   152c152
   < Makefile:654: *** open: build/gatesim/bist_gate/good/summary.awk: No such file or directory.  Stop.
   ---
   > make/gate_checks.mk:218: *** open: build/gatesim/bist_gate/good/summary.awk: No such file or directory.  Stop.
   856c856
   < make[1]: *** [Makefile:1033: timing-sim] Error 1
   ---
   > make[1]: *** [make/timing_sim.mk:204: timing-sim] Error 1
   989c989
   < make[2]: *** [Makefile:1096: tsim-known-bad] Error 1
   ---
   > make[2]: *** [make/timing_sim.mk:267: tsim-known-bad] Error 1
   991c991
   < make[1]: *** [Makefile:1056: timing-sim-bad] Error 2
   ---
   > make[1]: *** [make/timing_sim.mk:227: timing-sim-bad] Error 2
   1137c1137
   < make: *** [Makefile:1545: signoff] Error 1
   ---
   > make: *** [Makefile:96: signoff] Error 1

With ``Makefile:N`` and ``make/*.mk:N`` replaced by one word, both sides
of signoff give the MD5 1fe517401af20d6501cd33fac1b8b862.

The targets of the moved areas gave the results below. timing-sim and
timing-sim-bad differ in the same way only, in these error lines:

.. code-block:: text

   timing-sim
   358c358
   < make: *** [Makefile:1033: timing-sim] Error 1
   ---
   > make: *** [make/timing_sim.mk:204: timing-sim] Error 1
   timing-sim-bad
   184c184
   < make[1]: *** [Makefile:1096: tsim-known-bad] Error 1
   ---
   > make[1]: *** [make/timing_sim.mk:267: tsim-known-bad] Error 1
   186c186
   < make: *** [Makefile:1056: timing-sim-bad] Error 2
   ---
   > make: *** [make/timing_sim.mk:227: timing-sim-bad] Error 2

With the file and line replaced, both sides give
e743e2bb6078598f76d7deb6fcfb2aa2 for timing-sim and
2d554b0868a7897306c68613c0d2613b for timing-sim-bad. The MD5 sums below
are cut to 12 digits.

==============================================  =====  ============  ============  =========
Target and arguments                            Lines  MD5 before    MD5 after     Diff
==============================================  =====  ============  ============  =========
timing-sim                                      358    17cc215d90d4  bb2acccdf8e1  1 line
timing-sim-bad                                  186    f72d1c0b0ce1  ddc3c00e68ea  2 lines
timing-sim-bad-bus                              208    f3db12223008  f3db12223008  empty
check-sdf-bad, check-sync-off-bad,              260    793d54e927b6  793d54e927b6  empty
eco-source, eco-synth, spare-eco-bad,
check-floorplan-bad
gds                                             52     cce5daff26f3  cce5daff26f3  empty
check-tm2-bad                                   60     c41fa3d8df81  c41fa3d8df81  empty
views-bad                                       68     11dd7f9ed0b4  11dd7f9ed0b4  empty
views HANDOFF_DIR=build/ternion_eco             156    db97caa50b7e  db97caa50b7e  empty
timing-sim HANDOFF_DIR=build/ternion_eco        3      44a595dc384b  44a595dc384b  empty
check-liberty-revisions                         42     c9c1cb7638f8  c9c1cb7638f8  empty
time-liberty-revisions                          11     77dfddc5c54f  77dfddc5c54f  empty
power-breakdown                                 3      f67b6344ee38  f67b6344ee38  empty
picture                                         26     55429deb178d  55429deb178d  empty
picture PICTURE_STAGE=final                     42     e1fbf73fe963  e1fbf73fe963  empty
spare-eco                                       124    dd2b0483ea3f  dd2b0483ea3f  empty
spare-signoff                                   125    4888f82ff751  4888f82ff751  empty
check-spare-fill-bad                            309    0bd34c087470  0bd34c087470  empty
patch-bad                                       57     8872a74fbb83  8872a74fbb83  empty
eco-final ECO_FLOW=functional                   105    c494d3fc2167  c494d3fc2167  empty
signoff-scripts                                 62     fccad2f1c788  fccad2f1c788  empty
scan shift, reset, slack, latency, macro        125    86bfbda267a2  86bfbda267a2  empty
reads and ones checks on the final netlist
check-bist-gate, check-bist-gate-bad on the     80     79f9b81a6756  79f9b81a6756  empty
final netlist, with their folders made
timing-mission                                  43     affa591cf1e8  affa591cf1e8  empty
(no target)                                     9      0c7a1f00d950  0c7a1f00d950  empty
==============================================  =====  ============  ============  =========

The data base that ``make -p -q`` prints was compared as well, without the
lines that name a makefile and its line, the file times and the
MAKEFILE_LIST. Its 1,675 variables and rules sorted give the MD5
a8c323bab6e150db513eb178e25aa19a on both sides, ``.DEFAULT_GOAL`` is
``synth`` on both, and the 100 pattern rules come in the same order.

3. Not compared
===============

Nothing was built, and every run printed its commands against an empty
build/ folder. Rules that need files of a built layout or of a sign-off
run stop at the first missing one, so power-breakdown, check-macro-slack
and the timing simulation of the ECO hand-off print only the missing
files. In signoff, the gate-level checks stop at check-bist-gate, whose
summary file cannot be written into a folder that does not exist. The
runs of tsim-known-bad and of the time-out case of tsim-verdict-bad write
their output to such folders, so their commands were not printed, and
the summary line of timing-sim ran the report script, which failed for
want of reports. The same lines stop both sides. The BIST checks were
compared in a run of their own with their folders made first, and the
other gate-level checks on the final netlist as signoff calls them.
