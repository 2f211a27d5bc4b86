.. ============================================================================
.. redo16_release15.rst : release 1.5 rebuilt from its commit
.. ============================================================================

===========================================
redo16: release 1.5 rebuilt from its commit
===========================================

Run redo16 builds release 1.5 again from commit 518df7b, in a tree taken by
``git archive 518df7b`` outside the repository, with an empty build folder,
that commit's Makefile, flow and RTL, and the tools of this machine at the
default thread count (``TOOL_THREADS=4``). ``make final`` ran synthesis and
every layout stage and exited 0 in 1 min 50 s. The final DEF came out with
the checksum of release 1.5, as the table below gives.

=============  ========  ======================  ==============  ==========
Release        Commit    Command                 Final DEF       Time
=============  ========  ======================  ==============  ==========
1.5            518df7b   ``make final``          78a9a90cfcc5    1 min 50 s
=============  ========  ======================  ==============  ==========

Only the final DEF was compared. No sign-off was run on the tree, since
release 1.5's own sign-off is on record (runs/grade1_130mhz.rst, runs
grade3s, so19 and rel7).
