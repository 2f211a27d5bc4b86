.. ============================================================================
.. redo15_release14.rst : release 1.4 rebuilt from its commit
.. ============================================================================

===========================================
redo15: release 1.4 rebuilt from its commit
===========================================

Run redo15 builds release 1.4 again from commit a2c2639, in a tree taken by
``git archive a2c2639`` outside the repository, with an empty build folder,
that commit's Makefile, flow and RTL, and the tools of this machine at the
default thread count. ``make final`` ran synthesis and every layout stage
and exited 0 in 1 min 47 s. The final DEF came out with the checksum of
release 1.4, as the table below gives.

=============  ========  ======================  ==============  ==========
Release        Commit    Command                 Final DEF       Time
=============  ========  ======================  ==============  ==========
1.4            a2c2639   ``make final``          6665d82bf72e    1 min 47 s
=============  ========  ======================  ==============  ==========

Only the final DEF was compared. No sign-off was run on the tree, since
release 1.4's own sign-off is on record (runs/tag1_layout.rst, runs so17
and rel6).
