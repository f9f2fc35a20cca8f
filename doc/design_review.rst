.. ============================================================================
.. design_review.rst  Review findings on the plan and their cover
.. ============================================================================

==========================================
Tamarisk-FMC encoder: design review
==========================================

The plan was reviewed before design work by readers who had no part in it and
had only the requirements and the plan. Each finding below was shown with a
failing case, and each was fixed in the plan before the RTL was written. A second
reading of the plan against the requirements gave findings C1 to C5, and a
review of the ECO-1 plan (specification, section 11) gave findings E1 to E5,
which were fixed in the plan before the B0 patch was written. The last
column names the bench run (``+test=NAME``) or flow run that covers the finding,
and its state.

1 Findings
==========

The findings, their fixes and their cover are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - At full width with back-to-back beats, a lane's next block enters the block buffer at T+6 and its
       column 0 passes the DPCM recurrences at T+7, so a packer reading at T+9 would mix two blocks' codes.
     - High
     - Each DPCM trial copies its code to a hold register at T+7; Haar and palette finish reading the
       block buffer by T+5 and carry what they need (specification, section 5).
     - Runs ``workload`` and ``random``: every code of several full-width block rows compared bit for bit
       with the model.
   * - R2
     - Leaf clock gates inferred as sg13g2_lgcp_1 have no test enable, so gated registers drop chain bits in
       shift mode.
     - High
     - Every gate is sg13g2_slgcp_1; synthesis ties ``SCE`` low and the scan step connects every ``SCE`` to
       ``scan_en`` (specification, section 7).
     - CI floorplan check: no sg13g2_lgcp_1, and every gate's ``SCE`` on ``scan_en``. The scan shift
       simulation through all eight chains on the final netlist (``make check-scan-shift``), which fails
       on a copy with one gate's ``SCE`` tied low. It passes on the final netlists of runs r12 and r14.
   * - R3
     - Register writes that wait for the code stream, or are dropped inside a frame, lose frame sync after a
       mode change and cost throughput on small frames.
     - High
     - Shadow geometry registers, copied at frame start; a frame start inside a frame closes it early; a
       frame descriptor queue for the drain (interface, sections 3 to 5).
     - Runs ``small``, ``early_close`` and ``config``; ``FIGURE cycles_per_block`` of run ``workload`` over
       back-to-back frames with a stall across a frame end.
   * - R4
     - ECO-1's eight flops find no clock leaf with room near the selector, so the frozen tree would need a
       new buffer or break the fanout or slew limit.
     - High
     - ``fmc_config`` sits in the corridor beside the selector; the configuration gate's leaves carry at most
       four sinks.
     - CI floorplan check on the placement of ``fmc_config``; ``make check-config-leaves`` on the
       built tree (sinks per leaf, leaves with four free loads and their distance to the selector); five
       such leaves in run r14.
   * - R5
     - SRAM input hold (1.1 ns on ``A_DIN`` at the slow corner) cannot be met by moving the macro clock
       without breaking the read path or the skew limit.
     - Medium
     - Macro clocks balanced with their capture flops; delay cells beside the pin edge, budgeted in the area.
     - ``make check-sram-hold`` on SRAM input pins of the routed database, at both corners in both modes:
       worst +0.087 ns in run r14.
   * - R6
     - The latency was defined to an edge inside the block, which the bench cannot observe.
     - Medium
     - The interface states that ``m_axis_tvalid`` rises three edges after the staging write when the code
       stream is idle (interface, section 9); an assertion in ``fmc_staging`` holds the bound for every block.
     - ``FIGURE block_latency_cycles`` of run ``workload`` and the latency check in every run.
   * - R7
     - The clock budget exceeds 2.7 ns under the 5% derate, and skew measured over gate pins is 1.7 ns.
     - Medium
     - Budget of 2.5 ns before derate; skew and insertion over register and SRAM clock pins only
       (specification, section 10).
     - ``make check-clock`` on the routed database with extracted parasitics: insertion 2.332 ns and
       skew 0.817 ns in run r14, 2.360 and 0.662 ns in release 1.0, 2.341 and 0.637 ns in run r16,
       2.417 and 0.537 ns in release 1.1 (A0; B0 2.434 and 0.537 ns), 2.331 and 0.478 ns in release 1.2
       (A0; B0 2.339 and 0.479 ns), 2.328 and 0.478 ns in release 1.3 (A0; B0 2.335 and 0.479 ns): both
       pass.
   * - C1
     - At 1920x1080 a frame cut after 241 codes leaves the drain waiting for code 241 in the south pair,
       so the next frame's codes are swapped in pairs and lose ``m_axis_tuser``.
     - High
     - The frame start queues blocks a row and the close queues the final count as a separate record; the
       drain ends the frame at that count and restarts at the north pair (specification, section 6).
     - Run ``early_close``.
   * - C2
     - 16x2 frames during a 3,800-cycle stall add about 237 descriptors while staging still has room, so a
       small queue overflows and flags go wrong.
     - High
     - The input is also held while five frames are outstanding, with room for the beats transferred while
       ``s_axis_tready`` falls (interface, section 6).
     - Run ``descriptor``.
   * - C3
     - Leaf gates inferred inside ``fmc_config`` would clock only on writes to their own index, so B0's
       ``PALETTE_BIAS`` flops on those leaves would never load.
     - High
     - ``fmc_config`` is left out of leaf-gate inference and holds its registers through data multiplexers;
       its clock comes from the configuration unit gate alone (specification, section 7).
     - Synthesis excludes the module; ``make check-config-leaves`` requires two leaves of the
       configuration gate with four free loads each beside the selector: five in the release run, in
       run r16 and in A0 of release 1.3. In B0 of the release run the ECO loaded four flops on each of two leaves, and all eight
       ``PALETTE_BIAS`` flops load and shift (B0 bench runs, scan shift through chain 3 of 747 flops).
   * - C4
     - A ``PALETTE_BIAS`` write right after a frame's last beat changes the selection of blocks already
       received, and "the next block judged" cannot be seen at the ports.
     - Medium
     - The boundary is stated in port cycles: a write transferred at edge C applies to blocks whose last
       beat was transferred at edge C - 6 or later (interface, section 3).
     - B0 bench run ``boundary``: in mid-traffic, writes placed so that a block's last beat lies at
       C - 7, C - 6 and C - 5 of the write, with 255 and 0 and then 17 and 130 written, each block's code
       checked against the model; runs ``stall_write`` (a write held during a full-staging stall) and
       ``bias_reset`` (reset in mid-traffic, a write in the first cycle after reset). All three passed in
       the bench of B0's sign-off in releases 1.2 and 1.3.
   * - C5
     - Register writes were said never to be held back, but ``s_axis_tready`` is shared with pixel beats and
       falls when staging is full.
     - Medium
     - Register writes follow the handshake like every beat and take effect only when transferred
       (interface, section 2).
     - Run ``config``: a write presented during a full-staging stall.
   * - E1
     - The ECO-1 rule as three 15-bit comparisons ``e_j + PALETTE_BIAS - e_pal >= 0`` with an override of
       A0's one-hot result needs the lane's error multiplexer as a net, but A0's synthesis merges it into
       the comparators. The ECO then maps 250 to 470 cells and passes the allowance of 300 instances.
     - High
     - Each lane's palette error passes through a saturating subtractor, ``max(e_pal - PALETTE_BIAS, 0)``,
       inserted on the error register outputs ahead of A0's unchanged comparators. A0's tie rule then gives
       the B0 rule exactly, and A0's selection at a bias of 0 (specification, section 11.2). A trial
       synthesis maps the subtractor to 87 cells.
     - The ECO script's instance count, which stops above 300: 279 added and none moved in B0 of the release
       run; equivalence against the resynthesized patched RTL passed in that run's sign-off.
   * - E2
     - The added delay lies on the path from the error registers through the comparators to the select
       registers in the packers. That path crosses the corridor, is new in the current A0 RTL and was
       never timed, so B0 can fail setup there with no figure in the plan to show it.
     - High
     - The plan states the slack that the path needs in the rebuilt A0: the subtractor's 1.39 ns at the
       slow corner (trial synthesis, ideal wires) plus its wires. The ECO's repair only buffers and resizes
       on the path (specification, section 11.2).
     - Slack of the path: +1.9 ns through the palette error in the rebuilt A0 at the tree stage; B0 of
       release 1.0 misses setup by 2.081 ns on the bias paths, B0 of release 1.1 by 1.187 ns, B0 of
       release 1.2 by 1.323 ns, B0 of release 1.3 by 1.370 ns, B0 of release 1.4, with the closing
       stage, by 0.616 ns (``runs/r21_b0_closing.rst``), B0 of release 1.5, with the hold multiplexers
       and copied inverters placed at their registers, by 0.114 ns (``runs/r23_b0_eco_rework.rst``), B0 of
       release 1.6, with the bias flop driving only its repeater and A0's inverters beside the units, by
       0.054 ns (``runs/r25_b0_bias_places.rst``); B0 of release 1.7, with the detailed placement
       optimizer on the ECO's cells, meets setup at +0.104 ns and is signed off
       (``runs/r27_release17.rst``).
   * - E3
     - The plan's leaves, chain lengths (735 and 736), "chain 3 holds every selector flop" and worst path
       come from run r14, whose RTL registered the winner in the selector. The A0 RTL now registers one-hot
       select bits in the packers, so the figures no longer describe the database the ECO starts from.
     - Medium
     - The figures are marked as r14 figures to be taken again from the rebuilt A0. The segment joins the
       chain that holds the ``fmc_config`` flop nearest the two leaves, found by query, and the script
       checks the spread: chains of about 738 flops give 9 / 738 = 1.22%.
     - ``make check-config-leaves`` and ``make check-scan-shift`` on the rebuilt A0 and on B0, both run in
       the release run; the ECO script's spread check read 1.08% (chain 3).
   * - E4
     - The 15-bit test ``e_j + b - e_pal >= 0`` is wrong when the sum passes 16,383 (``e_j`` = 16,383,
       b = 255, ``e_pal`` = 0). The trials never produce such errors, but scan and the equivalence check
       can load them.
     - Low
     - The saturating subtractor forms ``e_pal - b`` at 15 bits and is exact for every 14-bit error and
       8-bit bias (specification, section 11.2).
     - Equivalence in B0 of the release run's sign-off, over all register states: passed.
   * - E5
     - ``except = u_config.clock_leaf*`` in the ``[frozen]`` table exempts every configuration leaf from the
       clock-tree comparison, and the power vias below TopVia1 were held by no check.
     - Low
     - ``except`` names only the two leaves that gain sinks. The ECO disturbance check also compares the
       power vias on Via1 to Via4 (specification, sections 11.4 and 11.5).
     - The ``frozen`` check of B0 of the release run, which failed on the exception's names (now the new
       flops, not yet run); ``make check-eco-frozen``, which found the supply grid and SRAM places unchanged.
