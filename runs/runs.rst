.. ============================================================================
.. runs.rst  Table of the flow runs of fmc_enc
.. ============================================================================

==========================================
Tamarisk-FMC encoder: runs
==========================================

Every run of the flow that decided something is listed below, failed ones
too. Up to r09 slacks are at the slow corner in mission mode with ideal clocks,
5% derates and 220 ps setup uncertainty, from the placement stage's own report
(``report_wns``, ``report_tns``); hold, overflow and DRC are not reached before
the clock tree and routing. From r10 on, the stage reached names where the
figures come from. Area is the standard-cell share of the core with
the SRAMs, as (cells + SRAMs) / core. Each run's record is named in the last
column.

.. list-table::
   :header-rows: 1
   :widths: 6 22 12 10 10 6 8 6 12 14

   * - Run
     - Change
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - r01
     - First synthesis, 4 steps, whole-block Haar and palette
     - Global placement; detailed placement failed (DPL-0017)
     - -0.117 (global placement, before repair)
     - -0.260
     - -
     - -
     - -
     - 90,533 cells, 74.4%
     - ``r01_first_synthesis``
   * - r02
     - Pair-serial Haar and palette; 4 and 2 steps
     - 4 steps: global placement diverged (GPL-0307); 2 steps: placed
     - -
     - -
     - -
     - -
     - -
     - 48,587 / 40,828 cells
     - ``r02_dpcm_steps``
   * - r03
     - 2 steps, direct DPCM loop, setup repair at placement
     - Placement
     - -1.767
     - -1513.0
     - -
     - -
     - -
     - 47,267 instances, 49%
     - ``loop_rework``
   * - r04
     - Reworked DPCM loop, registered lane pair select
     - Placement
     - -0.780
     - -72.1
     - -
     - -
     - -
     - 50%
     - ``loop_rework``, ``r05_placed_timing``
   * - r05
     - DPCM errors beside each candidate, write decode at the port, repair without buffering
     - Placement
     - -2.111
     - -1071.7
     - -
     - -
     - -
     - 50,186 instances
     - ``r05_placed_timing``
   * - r06
     - Buffering back in setup repair
     - Placement
     - -0.416
     - -19.4
     - -
     - -
     - -
     - 50,671 instances, 50%
     - ``r05_placed_timing``
   * - r07
     - Second setup repair by sizing after legalization
     - Placement
     - -0.016
     - -0.034
     - -
     - -
     - -
     - 50,671 instances, 50.2%
     - ``r05_placed_timing``
   * - r08
     - fmc_config and the selector in one 300 x 200 um box at the corridor's centre (a 200 x 160 um box
       diverged in global placement, GPL-0307)
     - Placement; floorplan check 12 of 12 rules pass
     - -0.013
     - -0.021
     - -
     - -
     - -
     - 50,533 instances, 50.2%
     - ``r05_placed_timing``; excerpts in ``r08/``
   * - r09
     - Port constraints by mode (case analysis on held inputs); CI run from a clean checkout of 54dca94
     - Placement; floorplan check 12 of 12 rules pass
     - -0.153
     - -0.224
     - -
     - -
     - -
     - 50,526 instances, 50.2%
     - ``r05_placed_timing``; excerpts in ``r09/``
   * - r10
     - First clock tree on the full design (stock tree builder)
     - Clock tree; placement estimate
     - -1.725 (the ``rst_n`` bound, counted from the tree's mean arrival)
     - -12.08
     - +0.078
     - -
     - -
     - 1,544,722 um2, 54%
     - ``clock_tree``
   * - r11
     - Leaf gates cloned to groups of 8 sinks; ``rst_n`` input delay from the clock source
     - Global route, 0 overflow (14 s); global-route estimate
     - -1.000
     - -62.8
     - -0.017
     - 0
     - -
     - 1,596,402 um2, 56%; sets the outline
     - ``clock_tree``
   * - r12
     - Outline fixed at 2,148.48 x 1,432.62 um; own trunk, taps and balancing; shift-mode ``s_axis_tvalid``
       free
     - GDS and a full ``signoff run``; figures from the sign-off slow corner
     - -1.906 (275 endpoints)
     - -47.55
     - -0.168 (shift, scan paths)
     - 0
     - 0 router markers
     - 910,658 um2 of cells, 50.9%
     - ``r12_first_signoff``; excerpts in ``r12/``
   * - r13
     - Registers gated by bits (stopped twice: synthesis unchanged by a Tcl brace, then a missing command in
       the fanout split)
     - Clock tree (failed)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r14_signoff``
   * - r14
     - Bit-wise gating, clones of 5 within 50 um, clock fanout split, configuration onto the selector,
       repair round on the extracted wires; commit 977f761
     - GDS and a full ``signoff run --record``; figures from the sign-off slow corner
     - -2.056 (253 endpoints)
     - -199.8
     - -0.100 (shift, scan inputs)
     - 0
     - 0 router markers; DRC deck clean
     - 908,436 um2 of cells, 50.83%
     - ``r14_signoff``; excerpts in ``r14/``

   * - s1
     - Synthesis only, ``DPCM_STEPS`` 2 to 6, flat and by unit; RTL of commit c0712d6
     - Synthesis
     - -
     - -
     - -
     - -
     - -
     - 40,401 to 67,255 cells
     - ``size_by_step``
   * - r15a
     - New flow (commit eb629c2) on r14's RTL, to try the scripts
     - Global route
     - -0.304 (global route)
     - -7.684
     - +0.049
     - 0
     - -
     - -
     - ``r15_closure``
   * - r15b
     - One-hot select registers in the packers (commit c3aed10) and the new flow; 6 threads
     - GDS; ``signoff run`` without ``--record``; routing stage once lost to RSZ-0074, then rerun
     - -0.426 (36 endpoints)
     - -5.351
     - +0.030
     - 0
     - 0 router markers; DRC deck clean
     - 919,108 um2 of cells, 51.18%
     - ``r15_closure``; excerpts in ``r15/``
   * - rel1
     - Release run: ``make signoff`` from a clean checkout of commit 5f51c59 (r15b's flow), 8 threads
     - A0 GDS, sign-off and own checks; B0 stopped (RSZ-3006), then ``make b0-signoff`` at commit 1d07100
     - -0.426 (36 endpoints)
     - -5.351
     - +0.030
     - 0
     - 0 router markers; DRC deck clean
     - 919,108 um2 of cells, 51.18%
     - ``r15_closure``, ``b0_eco``; excerpts in ``rel1/``
   * - r16
     - Data slews held to 1.0 ns in the flow's view (commit c027eca); 4 threads
     - GDS; ``signoff run`` without ``--record``; own checks
     - -0.080 (5 endpoints)
     - -0.125
     - +0.080
     - 0
     - 0 router markers; DRC deck clean
     - 933,409 um2 of cells, 51.64%
     - ``r15_closure``; excerpts in ``r16/``
   * - e1-e4, B0
     - ECO-1 trials on r15b (e1 to e4), then B0 on the release run's A0 (commit 1d07100)
     - B0 GDS, views, sign-off and own checks
     - -2.081 (203 endpoints)
     - -85.13
     - +0.041
     - 0
     - 9,762 minimum-area and 3 spacing markers (database saved after extraction)
     - 279 cells added, 0 moved
     - ``b0_eco``; excerpts in ``rel1/``
   * - t17
     - Clock balancing on calibrated wire estimates, drive-4 chain stages, chains below unit gates; from r16's placement, 6 threads
     - GDS; ``make check-clock`` only
     - -0.125 (flow's view, last repair round)
     - n/a
     - +0.082 (flow's view)
     - 0 (flow's view)
     - 0 router markers
     - 51.74%, skew 0.537 ns
     - ``r17_release11``
   * - rel11
     - Release run: ``make signoff`` from a clean checkout of commit 2674c96, 8 threads
     - A0 and B0 GDS, views, sign-off and own checks
     - A0 -0.091 (7 endpoints); B0 -1.187 (46 endpoints)
     - A0 -0.266; B0 -27.62
     - +0.082
     - 0
     - clean in both
     - A0 936,553 um2 of cells, 51.74%; B0 258 ECO cells
     - ``r17_release11``; excerpts in ``rel11/``
   * - t18
     - Ungated tree's leaf buffers as drive 8; closing stage on the read-back routed database, then delay-only buffer removal inside the repair rounds; full flow, 8 threads, routing again from its own global route at 6 threads
     - Routing; the closing stage stopped with DRT-1010, the in-round removal with GRT-0703
     - -0.170 (flow's view, round 3 of the first routing)
     - n/a
     - +0.081 (flow's view)
     - 0 (flow's view)
     - not reached
     - tree stage skew 0.296 ns (estimate)
     - ``r18_release12``
   * - rel12
     - Release run: commit 64e44d3 from a clean checkout; ``make signoff`` for A0 (8 threads), ``make b0-signoff`` in the same checkout for B0 (6 threads)
     - A0 and B0 GDS, views, sign-off and own checks
     - A0 -0.085 (9 endpoints); B0 -1.323 (44 endpoints)
     - A0 -0.351; B0 -31.15
     - +0.074
     - 0
     - clean in both
     - A0 934,548 um2 of cells, 51.68%; B0 259 ECO cells (sign-off count)
     - ``r18_release12``; excerpts in ``rel12/``
   * - t20
     - Closing stage on release 1.2's routed A0: delay-only buffer removal, sizing and pin swaps on the routing SPEF; 8 threads
     - Closing round and finish (extraction)
     - -0.095 (flow's extraction; +0.005 in the session)
     - -0.165
     - +0.081
     - 0
     - 0 router markers
     - n/a
     - ``r19_closing``
   * - t21
     - As t20 without pin swaps; resizer buffering (crash in UnbufferMove, then RSZ-0074), then own repeaters judged in the session
     - Closing round and finish (extraction)
     - -0.007 (2 endpoints)
     - -0.012
     - +0.081
     - 0
     - 0 router markers
     - n/a
     - ``r19_closing``
   * - t22
     - A second round on t21's result
     - Closing round; ended with STA-0341 (script rewritten during the run)
     - +0.100 in the session (stale parasitics), none after routing
     - n/a
     - +0.081 (session)
     - n/a
     - n/a
     - n/a
     - ``r19_closing``
   * - t23
     - Repeaters by the slew rule; rounds each extracted in a session of their own (commit 9c8ac9c)
     - Closing round 1, finish, ``signoff run --only slack``
     - +0.008 (flow and sign-off)
     - 0
     - +0.081
     - 0
     - 0 router markers
     - 42 cells changed, 100 nets routed again
     - ``r19_closing``; excerpts in ``t23/``
   * - rel13
     - Release run: commit a23f498 from a clean checkout; ``make signoff`` for A0 (8 threads), ``make b0-signoff`` in the same checkout for B0 (6 threads), ``signoff run --release`` for A0
     - A0 and B0 GDS, views, sign-off and own checks
     - A0 +0.008 (SIGNOFF PASS); B0 -1.370 (31 endpoints)
     - A0 0; B0 -30.21
     - +0.081
     - 0
     - clean in both
     - A0 934,953 um2 of cells, 51.69%; B0 259 ECO cells (sign-off count)
     - ``r20_release13``; excerpts in ``rel13/``
   * - t24
     - Closing stage (commit 9c8ac9c) on release 1.3's B0 routed database, 6 threads
     - Closing rounds 1 and 2 (round 3 stopped)
     - -0.799 (round 1), -0.822 (round 2)
     - -14.72 (round 1)
     - +0.079
     - 0
     - 0 router markers
     - 302 cells added or moved against A0, over 300
     - ``r21_b0_closing``
   * - t25
     - Commit 90929e2: B0 with the closing stage within the allowance, one bias repeater a bit beside its flop; ``make b0-signoff`` on release 1.3's A0
     - B0 GDS, views, sign-off and own checks
     - -0.616 (30 endpoints; ECO stage alone -1.098)
     - -9.153
     - +0.081
     - 0
     - clean
     - 288 ECO cells (sign-off count: 259 added, 29 moved)
     - ``r21_b0_closing``; excerpts in ``t25/``
   * - rel14
     - Release run: commit 4a3e981 from a clean checkout; ``make signoff`` for A0 (8 threads, own checks by hand with its command), ``make b0-signoff`` in the same checkout for B0 (8 threads), ``signoff run --release`` for A0
     - A0 and B0 GDS, views, sign-off and own checks
     - A0 +0.008 (SIGNOFF PASS); B0 -0.616 (30 endpoints)
     - A0 0; B0 -9.153
     - +0.081
     - 0
     - clean in both
     - A0 934,953 um2 of cells, 51.69%; B0 288 ECO cells (sign-off count)
     - ``r22_release14``; excerpts in ``rel14/``
   * - t26
     - B0: hold multiplexer cells beside their flops, Han-Carlson unit; ``make b0-gds`` on release 1.4's A0, 4 threads
     - ECO stage (stopped after it)
     - -0.890
     - -16.35
     - +0.081
     - 0
     - -
     - 290 ECO cells
     - ``r23_b0_eco_rework``
   * - t27
     - t26 with each hold multiplexer as one mux2
     - Closing stage, GDS
     - -0.173 (ECO stage -0.773)
     - -0.536
     - +0.081
     - 0
     - -
     - 291 ECO cells (stage count)
     - ``r23_b0_eco_rework``
   * - t28
     - t27 with the copied inverters at their registers (commit e207724)
     - Closing stage, GDS, views
     - -0.141 (ECO stage -0.665)
     - -0.399
     - +0.081
     - 0
     - -
     - 289 ECO cells (stage count)
     - ``r23_b0_eco_rework``; excerpts in ``t28/``
   * - t29
     - One bias unit after the lane multiplexer (``t29/eco_after_mux.patch``, less two parts)
     - Closing round 2 (stopped)
     - -0.443 (round 2; ECO stage -1.584)
     - -
     - +0.081
     - 0
     - -
     - 208 ECO cells (stage count)
     - ``r23_b0_eco_rework``; excerpts in ``t29/``
   * - t30
     - t29 with select repeaters and a unit without nand3b_1
     - ECO stage failed (STA-1652, a net and an instance of one name)
     - -0.839 (ECO stage)
     - -17.72
     - +0.080
     - 0
     - -
     - 194 ECO cells
     - ``r23_b0_eco_rework``
   * - t31
     - t29 with the unit without nand3b_1 (134 cells)
     - Closing round 2 (stopped)
     - -0.383 (round 2; ECO stage -1.477)
     - -
     - +0.081
     - 0
     - -
     - 221 ECO cells (stage count)
     - ``r23_b0_eco_rework``
   * - rel15
     - Release run: one clean checkout; ``make signoff`` for A0 at b31f8ea (8 threads, own checks by hand with its command), ``make b0-signoff`` in the same checkout at e207724 and again at 77a2ba9 (8 threads), ``signoff run --release`` for A0
     - A0 and B0 GDS, views, sign-off and own checks
     - A0 +0.008 (SIGNOFF PASS); B0 -0.114 (7 endpoints)
     - A0 0; B0 -0.334
     - +0.081
     - 0
     - clean in both
     - A0 934,953 um2 of cells, 51.69%; B0 287 ECO cells (sign-off count)
     - ``r24_release15``; excerpts in ``rel15/``
   * - t32
     - B0's bias flop drives only its buf_16; A0's diodes stay with the selector loads
     - ECO stage (then stopped)
     - -0.452 (ECO stage)
     - -5.308
     - +0.081
     - 0
     - -
     - 273 cells added (with diodes)
     - ``r25_b0_bias_places``
   * - t33
     - t32 and a buf_4 after each unit xnor2 or xor2 with three or more loads
     - ECO stage (then stopped)
     - -0.458 (ECO stage)
     - -4.792
     - +0.081
     - 0
     - -
     - 285 cells added (with diodes)
     - ``r25_b0_bias_places``
   * - t34
     - t32 and seven A0 inverters moved beside the units
     - Closing stage (every round refused by the count with diodes)
     - -0.054 (round 2; ECO stage -0.286)
     - -
     - +0.081
     - 0
     - -
     - 290 to 292 ECO cells without diodes, 301 to 303 with
     - ``r25_b0_bias_places``; excerpts in ``t34/``
   * - t35
     - t34 with antenna jumpers ahead of diodes
     - ECO stage; jumpers left all seven violations (stopped)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r25_b0_bias_places``
   * - t36
     - b9f742a and the detailed placement optimizer on the new cells (commit 607ddac)
     - Closing stage (stopped after it)
     - +0.104 (round 1; ECO stage -0.054)
     - 0
     - +0.081
     - 0
     - -
     - 281 ECO cells (stage count, as the sign-off's)
     - ``r25_b0_bias_places``; excerpts in ``t36/``
   * - re-tap
     - t34's round 2 with lane 1's winner repeaters taken from the first repeater of each chain
     - Routed and extracted in a session of its own
     - -0.053
     - -
     - +0.081
     - 0
     - -
     - -
     - ``r25_b0_bias_places``
   * - rel16
     - Release run: one clean checkout; ``make signoff`` for A0 at d62f928 (8 threads, own checks by hand with its command), A0's closing stage rebuilt at b9f742a (bit-identical), ``signoff run --release`` for A0, ``make b0-signoff`` in the same checkout at b9f742a (8 threads)
     - A0 and B0 GDS, views, sign-off and own checks
     - A0 +0.008 (SIGNOFF PASS); B0 -0.054 (6 endpoints)
     - A0 0; B0 -0.138
     - +0.081
     - 0
     - clean in both
     - A0 934,953 um2 of cells, 51.69%; B0 292 ECO cells (sign-off count)
     - ``r26_release16``; excerpts in ``rel16/``
   * - rel17
     - Release run: one clean checkout of 607ddac with release 1.6's A0 build folder; A0 signed off again at 607ddac; ``make b0-signoff`` at 607ddac (8 threads); B0's sign-off with ``--record`` and ``--release``, A0's own checks and ``--release`` at 17e78ea; B0's ``--release`` again at e6afb90 after its figures were recorded
     - A0 and B0 GDS, views, sign-off and own checks
     - A0 +0.008 (SIGNOFF PASS); B0 +0.104 (SIGNOFF PASS)
     - 0 in both
     - +0.081
     - 0
     - clean in both
     - A0 934,953 um2 of cells, 51.69%; B0 281 ECO cells (sign-off count), 51.80%
     - ``r27_release17``; excerpts in ``rel17/``
   * - t37
     - Reset branches at the select before repair_design; first SDC form, every register's clear arc on and the fall of ``rst_n`` as a clocked input (ea7b54e)
     - Placement (4 threads), on release 1.7's global placement
     - reset fall -0.24 at ``m_axis_tdata[90]`` (placement parasitics)
     - -
     - -
     - -
     - -
     - -
     - ``r28_release18``; place stage 24 min against 2
   * - t38
     - Clear arcs on the port registers alone, the fall bounded by set_max_delay, a third buffer for the rest of the tree (497fecd)
     - Placement (4 threads), on release 1.7's global placement
     - reset fall +0.01 at ``m_axis_tdata[51]`` (ideal clocks, placement parasitics)
     - -
     - -
     - -
     - -
     - -
     - ``r28_release18``; ``signoff --early`` passes
   * - pre18
     - Release 1.7's A0 layout (rebuilt from 6b6f7a5) timed with the new functional SDC
     - ``signoff run --only timing``
     - -1.42 (``rst_n`` to ``m_axis_tdata[109]``, 131 of 140 output endpoints)
     - -
     - +0.081
     - -
     - -
     - -
     - ``r28_release18``; path in ``rel18/``
   * - rel18a
     - Release run at 497fecd: ``make gds views`` for A0 (8 threads)
     - Stopped at the end of detailed routing (SPEF nodes of the branch nets read as pins of their buffers)
     - -0.093 (last repair round)
     - -
     - +0.080
     - 0
     - -
     - -
     - ``r28_release18``
   * - rel18
     - Release run: one clean checkout; A0 by ``make gds views`` at 7931cb5 (8 threads), signed off with its own checks at f04d37f; B0 by ``make b0-gds`` there, its sign-off and ``make b0-checks`` side by side
     - A0 and B0 GDS, views, sign-off and own checks
     - A0 +0.029 (SIGNOFF PASS); B0 +0.100 (SIGNOFF PASS)
     - 0 in both
     - +0.080 / +0.081
     - 0
     - clean in both
     - A0 936,042 um2 of cells, 51.73%; B0 274 ECO cells (sign-off count), 51.84%
     - ``r28_release18``; excerpts in ``rel18/``
   * - pre19
     - Release 1.8's A0 rebuilt at 496ec48 in a clean checkout (4 threads), strict antenna deck on its GDS
     - GDS, ``check-antenna-gds``
     - -
     - -
     - -
     - 0
     - 3 SRAM inputs over the antenna limit: L3 224.1 and L0 228.9 on Metal2, S1 218.3 on Metal4
     - -
     - ``r29_release19``; report in ``rel19/``
   * - r19a
     - Diodes at the 2,000 SRAM inputs and 448 loads, beside their pins (9a362b7)
     - Stopped in detailed routing, repair round 3 (segmentation fault in ``UnbufferMove``)
     - -0.200 (round 2)
     - -
     - +0.083
     - 0
     - -
     - -
     - ``r29_release19``
   * - r19b
     - The sizing rounds size and swap pins only (17b8417)
     - GDS; closing kept round 0 (round 1 met setup with hold 1 ps under its guard)
     - -0.045
     - -0.173
     - +0.084
     - 0
     - Strict deck: L3 ``A_ADDR[1]`` at 206.6 on Metal2 (diode joined through Metal3)
     - -
     - ``r29_release19``
   * - r19c
     - Closing rounds go on until one is kept with setup met (08c794f)
     - GDS, ``signoff run`` (no ``--record``)
     - +0.080 (SIGNOFF FAIL on drc: the strict deck's own items only)
     - 0
     - +0.082
     - 0
     - Strict deck: L3 ``A_ADDR[1]`` at 206.6, as r19b
     - 949,354 um2 of cells
     - ``r29_release19``; excerpts in ``rel19/``
   * - r19d
     - The 538 diodes of inputs that logic drives locked under the pin's Metal2 tracks (2bc36db, bbf5192, 577e412)
     - Stopped in closing round 1, three times, with GRT-0703 in ``remove_buffers``
     - -0.062 (closing round 0)
     - -
     - +0.083
     - 0
     - -
     - -
     - ``r29_release19``
   * - r19e
     - The closing round removes no buffer (aaaca37)
     - A0 and B0 GDS, sign-off of A0 (``--record``) and of B0 (stopped during drc)
     - A0 +0.022 (SIGNOFF FAIL on clocks alone: clock-pin slew 151.77 ps at typical on two staging capture flops); B0 +0.045, the same clocks items
     - 0
     - +0.083 / +0.083
     - 0
     - Strict deck: no item (A0)
     - A0 949,615 um2 of cells, 52.17%; B0 278 ECO cells
     - ``r29_release19``
   * - rel19
     - Release run: a clock gate whose sinks' slew is too high moves to its sinks in the closing stage (87cc17a to e68a650); A0 by ``make gds views`` from r19e's routed database, B0 by ``make b0-gds``, their sign-off (``--record``) and own checks side by side
     - A0 and B0 GDS, views, sign-off and own checks
     - A0 +0.015 (SIGNOFF PASS); B0 +0.037 (SIGNOFF PASS)
     - 0 in both
     - +0.083 / +0.083
     - 0
     - clean in both; strict deck: no item in either
     - A0 949,610 um2 of cells, 52.17%; B0 278 ECO cells (sign-off count), 52.28%
     - ``r29_release19``; excerpts in ``rel19/``
