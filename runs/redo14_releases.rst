.. ============================================================================
.. redo14_releases.rst : earlier releases rebuilt from their commits
.. ============================================================================

===================================================
redo14: earlier releases rebuilt from their commits
===================================================

Run redo14 builds each earlier release again from its own commit, in a
tree taken by ``git archive COMMIT``, with that commit's Makefile, flow and
RTL and the tools of this machine at the default thread count. Each final
DEF is compared with the checksum that its release gives. The 1.3 base was
built from 5692919, the commit of release 1.3's last sign-off (run rel4),
since its base flow and RTL are those of b7c4a29. Every checksum came out
as recorded, as the table below gives.

=============  ========  ======================  ==============  ==========
Release        Commit    Command                 Final DEF       Time
=============  ========  ======================  ==============  ==========
1.3 base       5692919   ``make final``          cf35c58a667c    2 min 14 s
1.2            a73f9b1   ``make final``          5971ed471099    2 min 56 s
1.1            a54fb7d   ``make eco-final``      524524e3ccee    2 min 7 s
1.0            a54fb7d   the base of 1.1         db8427727e91    (same run)
=============  ========  ======================  ==============  ==========

The times include synthesis and every layout stage. Only the final DEF was
compared. No sign-off was run on these trees, since each release's own
sign-off is on record (runs/release1.rst, runs/release2.rst,
runs/power2_gated.rst, runs/spare1_base.rst).
