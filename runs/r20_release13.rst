Release 1.3: A0 signed off
==========================

Run
---
Commit a23f498 from a clean clone, ``build`` linked to an empty cache folder,
8 threads. ``make signoff`` built A0 and ran its sign-off and own checks;
``make b0-signoff THREADS=6`` in the same checkout made B0 once A0's views
existed, beside A0's DRC. The ``make signoff`` process was stopped after A0's
own checks had started, so that it would not build B0 a second time; its
own-check step ran to its end. ``signoff run signoff/fmc_enc.toml --release``
was then run on the same A0 database with its own output folder.

The stages up to routing gave the same figures as release 1.2 (routing repair
rounds -0.423, -0.460, -0.113, -0.170, -0.078 ns in the flow's view), and the
closing stage the same as trial t23:

======  ========  =======  =======  =========  =======  ========  =======
Round   Setup ns  Hold ns  Removed  Repeaters  Changed  Rerouted  Antenna
======  ========  =======  =======  =========  =======  ========  =======
0       -0.085    +0.074   0        0          0        0         0
1       +0.008    +0.081   1        5          42       100       0
======  ========  =======  =======  =========  =======  ========  =======

Results
-------
A0: SIGNOFF PASS, 30 passed (frozen, rebuilt, levels and record not
applicable); with ``--release`` SIGNOFF PASS, 31 passed. Setup +0.008241 ns
(worst: the enable of clock gate ``_68678__clone952``), hold +0.080773 ns.
Own checks all pass: insertion 2.328 ns, skew 0.478 ns, utilization 51.69%,
SRAM input hold +0.081 ns (fast corner, func and shift), five roomy
configuration leaves beside the selector, scan shift through 8 chains,
four-state reset, idle power 6.4063 of 46.3590 mW (13.82%).

B0: SIGNOFF OPEN, 30 passed; setup -1.3697 ns at 31 of 14,896 endpoints,
-30.21 ns in all (``u_config.palette_bias[3]`` to lane 1's packer select),
under its pending row; hold +0.080573 ns; frozen items pass, 259 ECO cells
in the sign-off count (the ECO report: 266 added, 0 moved). Own checks all
pass: insertion 2.335 ns, skew 0.479 ns, utilization 51.80%, SRAM input hold
+0.081 ns, the eight ``PALETTE_BIAS`` flops on A0's configuration leaves,
scan shift through 8 chains, four-state reset, idle power 6.4168 of 46.4852
mW (13.80%), SRAM places and 56,362 supply shapes unchanged.

Against release 1.2, A0's setup went from -0.085 ns (9 endpoints) to +0.008
ns; B0, made from the changed A0, went from -1.323 ns (44 endpoints) to
-1.370 ns (31 endpoints). B0's miss is the ECO's own path and is listed in
``signoff/pending``.

Files
-----
``rel13/``: routed pictures of A0 and B0, ``summary.txt`` (verdicts and
figures cut from the logs), ``a0_worst_setup.txt`` and ``b0_worst_setup.txt``
(sign-off's worst clk-group path, func, slow corner), ``a0_check_clock.rpt``,
``a0_idle_power.rpt``, ``a0_5_3_close.rpt`` (the closing stage's table),
``a0_worst_hold.txt`` (sign-off's worst hold path, func, fast corner, into an
SRAM data pin), ``a0_grt_congestion.txt`` (the global router's last
congestion report: no overflow on any layer), ``a0_drc_routing.txt``
(sign-off's DRC and routing items), ``b0_eco.rpt``.
