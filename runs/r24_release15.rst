.. ============================================================================
.. r24_release15.rst  Release 1.5 of A0 and B0
.. ============================================================================

Release 1.5: B0 with the reworked ECO places and cells
======================================================

Run
---
One clean clone of commit b31f8ea, ``build`` linked to an empty cache folder,
8 threads. ``make signoff`` built A0 and ran its sign-off. Its process was
then stopped, so that it would not build B0 from b31f8ea, and A0's own checks
were run by hand with the command that ``make signoff`` gives them (``make
-k`` of the own-check targets with ``BUILD=build/fmc_enc``), followed by
``signoff run signoff/fmc_enc.toml --release`` on the same database with its
own output folder.

The checkout was then moved forward (``git pull --ff-only``) to commit
e207724 and ``make b0-signoff THREADS=8`` made B0 on that A0 database. Its
sign-off failed electrical (below), and the checkout was moved forward again
to commit 77a2ba9, which adds the value-bit buffers, for a second ``make
b0-signoff``. The first run's own checks were still running and were
stopped; a few of their lines reached the second run's log and are left out
of the excerpt. Between b31f8ea and 77a2ba9 only ``flow/eco.tcl``,
``flow/synth_unit.tcl`` and documents changed, which are inputs of the ECO
build's stages only (``mk/eco.mk``), so A0's database is that of commit
77a2ba9 as well. It is also release 1.3's and 1.4's: ``6_final.odb``
compared equal byte for byte with release 1.4's.

Results
-------
A0: SIGNOFF PASS, 30 passed (frozen, rebuilt, levels and record not
applicable); with ``--release`` SIGNOFF PASS, 31 passed. Setup +0.008 ns,
hold +0.081 ns. Own checks all pass, with release 1.4's figures: insertion
2.328 ns, skew 0.478 ns, utilization 51.69%, SRAM input hold +0.081 ns (fast
corner, func and shift), five roomy configuration leaves beside the selector,
scan shift through 8 chains (1510 cycles), four-state reset, idle power
6.4063 of 46.3590 mW (13.82%).

B0, first run (commit e207724): SIGNOFF FAIL, 29 passed. Setup -0.141 ns at
4 of 14,896 endpoints, -0.398 ns in all (open under the pending row of
release 1.4), and electrical failed: ``u_input.input_data[6]_reg``'s Q drove
308.2 fF against the limit of 300 fF, in func and shift. The mux2 of each
hold multiplexer took its value bit from the input register's own net, and
the wire to the multiplexer beside the bias flop came on top of A0's load.
The ECO and closing figures were trial t28's (259 cells after the ECO stage,
-0.665 ns; 289 and -0.141 ns after the closing stage); the sign-off counted
284 ECO cells. Its own checks did not finish.

B0, second run (commit 77a2ba9): SIGNOFF OPEN, 30 passed (rebuilt,
levels and record not applicable); setup alone open, -0.114 ns at 7 of
14,896 endpoints, -0.334 ns in all (``u_config.palette_bias[7]`` to lane 1's
packer select), under the pending row of release 1.4 in that checkout;
electrical passes; hold +0.081 ns; frozen items pass, 287 ECO cells in the
sign-off's count (266 added, 21 moved; 34 resized, 1 removed). The ECO stage
added 272 cells (the value-bit buffers among them) at -0.527 ns, and the
closing stage kept round 3:

=====  ==============  ===========  =========  ===================================
Round  Setup (ns)      Hold (ns)    ECO cells  Changes
=====  ==============  ===========  =========  ===================================
0      -0.527          +0.081       272        ECO stage
1      -0.229          +0.081       297        1 buffer removed, 4 repeaters
2      -0.114          +0.081       298        7 cells changed
3      -0.114          +0.081       298        no cell changed
=====  ==============  ===========  =========  ===================================

The stage's own count (298, every instance that A0's database lacks or
holds elsewhere) and the sign-off's (287) differ by 11; the difference was
not traced. Own
checks all pass: insertion 2.337 ns, skew 0.481 ns, utilization 51.81%, SRAM
input hold +0.081 ns, the eight ``PALETTE_BIAS`` flops on A0's configuration
leaves, scan shift through 8 chains (1526 cycles), four-state reset, idle
power 6.4161 of 46.4971 mW (13.80%), SRAM places and 56,362 supply shapes unchanged. On the final database (flow's
timer) the failing paths start at the bias flops (-0.114 ns) and at both
lanes' palette error registers (-0.055 and -0.028 ns); lane 1's valid
register has +0.216 ns (``rel15/b0_start_groups.txt``).

Against release 1.4, A0 is unchanged and B0's setup went from -0.616 ns (30
endpoints) to -0.114 ns (7 endpoints), with 287 ECO cells against 288.

The message of commit 77a2ba9 says that the specification's ECO table and
steps follow; they changed in the records commit after it.

Files
-----
``rel15/``: routed pictures of A0 and B0, ``summary.txt`` (verdicts cut from
the logs), ``a0_worst_setup.txt`` and ``b0_worst_setup.txt`` (sign-off's
worst clk-group path, func, slow corner), ``a0_5_3_close.rpt`` and
``b0_5_3_close.rpt`` (the closing stage's tables), ``b0_eco.rpt``.
