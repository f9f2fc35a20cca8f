.. ============================================================================
.. r27_release17.rst  Release 1.7 of A0 and B0
.. ============================================================================

Release 1.7: B0 signed off
==========================

Run
---
One clean clone of commit 607ddac, ``build`` linked to an empty cache folder,
into which release 1.6's A0 build folder (``build/fmc_enc``) was copied: A0
built at d62f928 in release 1.6's checkout, with the content key of its
closing stage from the rebuild at b9f742a that gave a byte-equal database
(``runs/r26_release16.rst``). No input of an A0 stage differs between
b9f742a and 607ddac, so make builds nothing of A0 there. 8 threads for the
flow, 4 to 6 for each sign-off run, several of them side by side.

1. ``signoff run signoff/fmc_enc.toml --record`` for A0 at 607ddac.
2. ``make b0-signoff THREADS=8`` at 607ddac made B0 by ECO-1 on that A0
   database. Its sign-off run found every timing item passing and failed the
   slack group for one reason alone: nothing failed under B0's setup row in
   ``signoff/pending`` any more ("remove the row"). That run was stopped
   during drc, so that make went on to B0's own checks, and commit 17e78ea
   removed the row.
3. The checkout was moved forward (``git pull``) to 17e78ea, which changes
   only ``signoff/pending`` and records. There ``signoff run
   signoff/fmc_enc_b0.toml --record`` and ``--release`` ran for B0, and A0's
   own checks (``make -k`` of the own-check targets) and ``signoff run
   --release`` for A0.
4. B0's first ``--release`` run failed ``record`` alone: the recorded
   figures in ``runs/signoff.csv`` were release 1.6's (292 ECO cells,
   -0.054 ns). Commit e6afb90 records the new figures, which step 3's
   ``--record`` run wrote, and B0's ``--release`` ran again there.

Results
-------
A0: SIGNOFF PASS, 30 passed; with ``--release`` SIGNOFF PASS, 31 passed.
Setup +0.008 ns, hold +0.081 ns; own checks all pass with release 1.6's
figures (``rel17/summary.txt``).

B0: SIGNOFF PASS with 31 checks passed; ``--release`` SIGNOFF PASS with 32
(e6afb90). Setup +0.104 ns, hold +0.081 ns; 281 ECO cells in the sign-off's
count (262 added, 19 moved; 16 resized, none removed). The ECO stage added
259 cells and 2 antenna diodes and moved seven of A0's inverters beside the
units (-0.054 ns), and the closing stage met setup in its first round:

=====  ==============  ===========  =========  ===================================
Round  Setup (ns)      Hold (ns)    ECO cells  Changes
=====  ==============  ===========  =========  ===================================
0      -0.054          +0.081       266        ECO stage
1      +0.104          +0.081       281        3 repeaters, 19 cells changed
=====  ==============  ===========  =========  ===================================

The figures equal trial t36's (4 threads there, 8 here). Own checks all
pass: insertion 2.334 ns, skew 0.479 ns, utilization 51.80%, SRAM input hold
+0.081 ns, the eight ``PALETTE_BIAS`` flops on A0's configuration leaves,
scan shift through 8 chains (1526 cycles), four-state reset, idle power
6.4106 of 46.4613 mW (13.80%), SRAM places and 56,362 supply shapes
unchanged.

Excerpts: ``rel17/summary.txt``, ``rel17/b0_worst_setup.txt``,
``rel17/b0_5_3_close.rpt``, ``rel17/b0_eco.rpt`` and the routed picture of
B0. A0's excerpts are release 1.6's (``rel16/``), the same database.
