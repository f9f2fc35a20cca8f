.. ============================================================================
.. r22_release14.rst  Release 1.4 of A0 and B0
.. ============================================================================

Release 1.4: B0 with the closing stage, views without the input driver
======================================================================

Run
---
Commit 4a3e981 from a clean clone, ``build`` linked to an empty cache folder,
8 threads. ``make signoff`` built A0 and ran its sign-off. Its process was
then stopped, so that it would not build B0 a second time, and A0's own
checks were run by hand with the command that ``make signoff`` gives them
(``make -k`` of the own-check targets with ``BUILD=build/fmc_enc``).
``make b0-signoff THREADS=8`` in the same checkout made B0 once A0's views
existed. ``signoff run signoff/fmc_enc.toml --release`` was run on the same
A0 database with its own output folder.

Every A0 stage wrote the same database as release 1.3 (``4_place.odb``,
``5_cts.odb``, ``5_3_close.odb``, ``6_final.odb`` and ``6_final.v`` compared
equal byte for byte, the SPEF equal but for its date line), with the same
routing repair rounds (-0.423, -0.460, -0.113, -0.170,
-0.078 ns) and closing table. B0's closing stage wrote the same database as
trial t25, whose A0 was release 1.3's:

=====  ==============  ===========  =========  ===================================
Round  Setup (ns)      Hold (ns)    ECO cells  Changes
=====  ==============  ===========  =========  ===================================
0      -1.098          +0.081       258        ECO stage
1      -0.764          +0.081       289        1 buffer removed, 6 repeaters
2      -0.686          +0.081       296        2 repeaters
3      -0.616          +0.081       296        1 cell changed
=====  ==============  ===========  =========  ===================================

Results
-------
A0: SIGNOFF PASS, 30 passed (frozen, rebuilt, levels and record not
applicable); with ``--release`` SIGNOFF PASS, 31 passed. Setup +0.008 ns,
hold +0.081 ns, as in release 1.3. Own checks all pass, with release 1.3's
figures: insertion 2.328 ns, skew 0.478 ns, utilization 51.69%, SRAM input
hold +0.081 ns (fast corner, func and shift), five roomy configuration leaves
beside the selector, scan shift through 8 chains (1510 cycles), four-state
reset, idle power 6.4063 of 46.3590 mW (13.82%).

B0: SIGNOFF OPEN, 30 passed; setup -0.616 ns at 30 of 14,896 endpoints,
-9.153 ns in all (``u_config.palette_bias[3]`` to lane 1's packer select),
under its pending row; hold +0.081 ns; frozen items pass, 288 ECO cells in
the sign-off's count (259 added, 29 moved; 48 resized, 1 removed). Own checks
all pass: insertion 2.337 ns, skew 0.478 ns, utilization 51.81%, SRAM input
hold +0.081 ns, the eight ``PALETTE_BIAS`` flops on A0's configuration
leaves, scan shift through 8 chains (1526 cycles), four-state reset,
idle power 6.4156 of 46.4885 mW (13.80%), SRAM places and 56,362 supply
shapes unchanged.

Against release 1.3, A0 is unchanged and B0's setup went from -1.370 ns (31
endpoints) to -0.616 ns (30 endpoints) by the closing stage and the bias
repeaters beside their flops (``r21_b0_closing``). Under the specification's
count up to release 1.3, which also took resized cells, B0 would stand at
307; the specification now counts as the requirements do.

Views
-----
The timing models leave the input driver out (``doc/integration.rst``,
section 6). On this A0 database the fast model written after ``set_drive 0``,
as in release 1.3, gave a minimum clock insertion of 0.759 ns, a clock to
output at ``m_axis_tlast`` of 1.191 ns at the smallest load and a setup
constraint at ``m_axis_tready`` of 0.138 ns; without the driver 0.739, 1.171
and 0.149 ns, and the hold constraint there 0.491 ns against 0.501 ns. The
message of commit 4a3e981 gives the first pair as clock to output and says
that the hold constraints were smaller with the driver; both are misread, and
the figures here are the ones in the two models. The func and shift SDCs are written in sessions of
their own with the driver. No chip-level timing was run with the views.

Files
-----
``rel14/``: routed pictures of A0 and B0, ``summary.txt`` (verdicts cut from
the logs), ``a0_worst_setup.txt`` and ``b0_worst_setup.txt`` (sign-off's
worst clk-group path, func, slow corner), ``a0_5_3_close.rpt`` and
``b0_5_3_close.rpt`` (the closing stage's tables), ``b0_eco.rpt``.
