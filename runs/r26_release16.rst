.. ============================================================================
.. r26_release16.rst  Release 1.6 of A0 and B0
.. ============================================================================

Release 1.6: B0 with the bias flop's load and A0's inverters placed
===================================================================

Run
---
One clean clone of commit d62f928, ``build`` linked to an empty cache folder,
8 threads. ``make signoff`` built A0 and ran its sign-off. Its process was
then stopped, so that it would not build B0 from d62f928, and A0's own checks
were run by hand with the command that ``make signoff`` gives them (``make
-k`` of the own-check targets with ``BUILD=build/fmc_enc``, 4 threads).

While they ran, commit b9f742a was made from trial t34
(``runs/r25_b0_bias_places.rst``) and the checkout was moved forward to it
(``git pull``). Of A0's stage inputs, b9f742a changes only
``flow/route_close.tcl`` (the ECO count, which A0's run does not use), an
input of A0's closing stage (5_3_close). That stage was rebuilt at b9f742a
with ``make gds BUILD=build/fmc_enc THREADS=8`` in a copy of the build
folder: its ``5_3_close.odb`` came out byte for byte equal to the release
checkout's (same MD5), so the content keys of the later stages did not
change and none of them ran again. A0's database is therefore that of
b9f742a as well; it is also the database of releases 1.3 to 1.5 (the MD5 of
``6_final.odb`` equals release 1.5's). ``signoff run signoff/fmc_enc.toml
--release`` then ran on it at b9f742a, and ``make b0-signoff THREADS=8`` made
B0 in the same checkout.

Results
-------
A0: SIGNOFF PASS, 30 passed (frozen, rebuilt, levels and record not
applicable); with ``--release`` SIGNOFF PASS, 31 passed. Setup +0.008 ns,
hold +0.081 ns. Own checks all pass, with release 1.5's figures: insertion
2.328 ns, skew 0.478 ns, utilization 51.69%, SRAM input hold +0.081 ns (fast
corner, func and shift), five roomy configuration leaves beside the selector,
scan shift through 8 chains (1510 cycles), four-state reset, idle power
6.4063 of 46.3590 mW (13.82%).

B0 (commit b9f742a): SIGNOFF OPEN, 30 passed (rebuilt, levels and record not
applicable); setup alone open, -0.054 ns at 6 of 14,896 endpoints, -0.138 ns
in all (``u_config.palette_bias[3]`` to lane 1's packer select), under the
pending row of release 1.5 in that checkout; hold +0.081 ns; electrical,
frozen items and the rest pass; 292 ECO cells in the sign-off's count (266
added, 26 moved; 29 resized, 1 removed). The ECO stage added 262 cells and
10 antenna diodes and moved seven of A0's inverters beside the units
(-0.286 ns), and the closing stage kept round 2:

=====  ==============  ===========  =========  ===================================
Round  Setup (ns)      Hold (ns)    ECO cells  Changes
=====  ==============  ===========  =========  ===================================
0      -0.286          +0.081       269        ECO stage
1      -0.059          +0.081       290        1 buffer removed, 4 repeaters, 38
                                               cells changed
2      -0.054          +0.081       292        4 cells changed
3      -0.054          +0.081       292        no cell changed
=====  ==============  ===========  =========  ===================================

The stage's count now equals the sign-off's. The figures equal trial t34's
round for round (4 threads there, 8 here). Own checks all pass:
insertion 2.340 ns, skew 0.483 ns, utilization 51.81%, SRAM input hold
+0.081 ns, the eight ``PALETTE_BIAS`` flops on A0's configuration leaves,
scan shift through 8 chains (1526 cycles), four-state reset, idle power
6.4166 of 46.4905 mW (13.80%), SRAM places and 56,362 supply shapes
unchanged. On the final database the failing endpoints are all
select registers of lane 1's packer; the worst paths start at the bias flops
(-0.054 ns) and at lane 0's palette error registers (-0.051 ns).

Against release 1.5, A0 is unchanged and B0's setup went from -0.114 ns (7
endpoints) to -0.054 ns (6 endpoints), with 292 ECO cells against 287.

Excerpts: ``rel16/summary.txt`` (verdicts, own checks, the rebuild's MD5s),
``rel16/a0_worst_setup.txt``, ``rel16/b0_worst_setup.txt``,
``rel16/a0_5_3_close.rpt``, ``rel16/b0_5_3_close.rpt``, ``rel16/b0_eco.rpt``,
and the routed pictures of both steppings.
