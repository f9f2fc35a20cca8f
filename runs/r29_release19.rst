.. ============================================================================
.. r29_release19.rst  Release 1.9: antenna diodes at the SRAM pins
.. ============================================================================

Release 1.9: antenna diodes at the SRAM pins
============================================

Cause
-----
Two faults were found in commit 496ec48.

- ``make signoff`` stopped in ``b0-src``: the first hunk of the locked
  ``eco/b0_model_bench.patch`` has as context an earlier wording of the
  comment above ``FRAME_RETIRE_SLACK``, which the locked testbench no longer
  holds, and the patches were applied with no fuzz. CI did not run
  ``b0-src``.
- Antennas in the GDS. ``check_antennas``, which the flow and the sign-off's
  antenna check run, reads an SRAM pin only as its LEF states it, and the
  kit's ``antenna.drc`` takes a net as protected by a diode or driver that
  only a higher metal joins. The GDS also holds the macro's own wire and
  gates behind each pin.

Release 1.8's A0 was rebuilt from 496ec48 in a clean checkout with 4
threads (the release used 8, so the layout is not byte for byte the
release's) and the strict deck run on its GDS
(``rel19/rel18_antenna_gds.rpt``): three SRAM inputs over the limit of 200,
``u_line_buffer.u_l3.u_macro`` at 224.1 and ``u_line_buffer.u_l0.u_macro``
at 228.9 on Metal2 (both ``A_ADDR[1]``), and ``u_staging.u_s1.u_macro`` at
218.3 on Metal4.

Fix
---
- ``scripts/eco/apply_patches.sh`` applies the patches in ``eco/`` with a
  fuzz of at most 1, and fails on a fuzzed hunk that ``eco/fuzz_allowed``
  does not list and on a listed row that no hunk needs. Three cases in
  ``tests/cases/b0_patch`` make it fail. CI runs ``b0-src`` and its
  self-test.
- ``scripts/antenna/antenna_strict.drc`` reads the kit's ``antenna.drc`` at
  run time and evaluates it with three changes, so that a layer's metal
  counts wherever no diode or driver is joined at that layer. The sign-off's
  drc check runs it as an own deck (``decks.own``), and ``make
  check-antenna-gds`` runs it with a report of each failing gate's ratio and
  instance. Its self-test: one inverter of the kit with a 400 um Metal2 wire
  must fail (ratio 331.5 on Metal2) and pass with a diode at the wire's end.
- ``flow/route_global.tcl`` puts an ``sg13g2_antennanp`` at each of the 2,000
  SRAM signal inputs and at each of the 448 cell inputs that an SRAM output
  drives, after the stage's repairs.

Runs
----
One clean clone beside the project (``/work/rel19``), ``build`` linked to an
empty cache folder, 8 threads for the flow; the strict deck with 4 threads.

1. ``make cts`` at 496ec48 (synthesis to the clock tree: no input of those
   stages changed after it). A copy of that build folder in a clone at
   496ec48 was routed with 4 threads for the release 1.8 figures above
   (pre19).
2. r19a, at 9a362b7: the stage placed 2,448 diodes, median 24 um from their
   pin. Detailed routing stopped in repair round 3 with a segmentation fault
   in ``rsz::Resizer::stitchTrees`` under ``UnbufferMove::doMove``. That
   round's database, loaded with its extracted wires and an incremental
   global route, crashed alike with all 2,448 diodes deleted, and ran to the
   end with ``-sequence sizeup,swap`` (estimated +0.046 ns from -0.200 ns).
   17b8417 takes the buffer-removal move out of the sizing rounds.
3. r19b, at 17b8417: the closing stage's round 1 met setup (+0.046 ns) with
   hold at 0.079 ns, 1 ps under the round's guard of 0.080 ns, so it was not
   kept, and the loop ended since the last round had met setup: round 0 was
   kept at -0.045 ns. The strict deck on that GDS found one net:
   ``u_line_buffer.u_l3.u_macro/A_ADDR[1]`` at 206.6 on Metal2. Its diode
   stood 3.4 um west of the Metal2 trunk into the pin, and the router joined
   it through a Metal3 jog, so the 167 um of Metal2 were joined to neither
   the diode nor the driver at that layer (``rel19/r19c_net2985_route.def``).
   The plain diodes had taken L0's and S1's inputs under the limit.
4. r19c, at 08c794f: the loop now runs until a round is kept with setup met.
   Round 2 was kept (+0.080 ns, hold +0.082 ns, ``rel19/r19c_a0_5_3_close.rpt``).
   ``signoff run`` on it: SIGNOFF FAIL with 30 passed, drc failing only on
   the strict deck's items ``own/antenna_strict/Ant.b_Metal2`` to
   ``Ant.b_TopMetal2`` at the same gate (``rel19/r19c_a0_signoff.txt``), so
   the sign-off now shows the fault. ``make check-antenna-gds``: the same
   net at 206.6 (``rel19/r19c_a0_antenna_gds.rpt``).
5. r19d, in a second clone beside the project (``/work/rel19b``) with the
   first's build folder up to the clock tree, at 2bc36db: the 538 diodes of inputs that logic drives are locked
   in the nearest free row outside the halo, with pin A under the two Metal2
   tracks beside the SRAM pin (median 17.4 um from the pin on the tree
   database). Global route -0.328 ns, hold +0.020 ns; detailed routing ended
   at -0.049 ns after round 3 (round 4 stopped with RSZ-0074, as in r19a to
   r19c). The closing stage stopped in round 1 with GRT-0703 in
   ``remove_buffers`` three times: on three buffers (two of them in series),
   again after bbf5192 destroyed the wires beside them first, and after
   577e412 left out buffers in series (``rebuffer9497`` and ``rebuffer9508``,
   on no SRAM net).
6. r19e, at aaaca37: the closing round removes no buffer. A0: round 1
   kept, setup +0.022 ns, hold +0.083 ns; the strict deck found no item
   (``make check-antenna-gds``, 621 s). ``signoff run --record``: SIGNOFF
   FAIL with 29 passed, clocks failing alone: the clock pins of
   ``u_staging.capture[146]`` and ``[147]`` read 151.77 ps at the typical
   corner against 150 ps (254 ps at slow). The locked diodes had pushed
   these capture flops 120 um from ``_68675__clone859``, the clone of the
   clock gate that drives them (a ``sg13g2_slgcp_1``). B0 made from it: setup
   +0.045 ns, 278 ECO cells; its sign-off failed the same clocks items (run
   stopped during drc, all else passed).
7. rel19, at 87cc17a to e68a650: a closing round moves a clock gate whose
   sinks read more than 0.240 ns at the slow corner to its sinks' centre,
   and rounds go on while such a gate is left. The first try stopped with
   STA-2200 (the pin names were escaped twice), the second with DPL-0033
   (the round locked the moved gate, since its master had not changed).
   Then A0: round 1 moved ``_68675__clone859`` and was kept, setup
   +0.015 ns, hold +0.083 ns, no gate left over the bound
   (``rel19/a0_5_3_close.rpt``). B0 by ``make b0-gds``: round 1 kept, setup
   +0.037 ns, 278 ECO cells by the stage's count (``rel19/b0_5_3_close.rpt``,
   ``rel19/b0_eco.rpt``). Sign-off (``--record``) and own checks ran for
   both in that checkout.

Results
-------
A0 (``signoff run signoff/fmc_enc.toml --record`` at e68a650): SIGNOFF
PASS, 30 passed (frozen, rebuilt and levels not applicable; record wrote
its figures). Setup +0.015 ns, hold +0.083 ns, clock-pin slew 141.9 ps at
typical, the reset's fall +0.384 / +1.339 / +1.893 ns (slow, typical,
fast; ``rst_n`` to ``m_axis_tdata[64]``). The drc check passed its 4 items
with the strict deck among them. ``make check-antenna-gds``: no item in 31
categories (``rel19/a0_antenna_gds.rpt``). Own checks all pass: insertion
2.330 ns, skew 0.457 ns, utilization 52.17% (cells 949,610 um2, of them
13,325 um2 of SRAM diodes), SRAM input hold +0.089 ns, configuration leaves,
all 5,910 flip-flops on the reset tree, scan shift (1,510 cycles),
four-state reset, idle power 6.4697 of 46.4838 mW (13.92%), and every
self-test failing on its cases. 2,626 antenna diodes in all: the 2,448 at
the SRAMs and 178 from repair.

B0 (``make b0-gds`` on that A0, then ``signoff run signoff/fmc_enc_b0.toml
--record``): SIGNOFF PASS, 31 passed (rebuilt and levels not applicable;
record wrote its figures). Setup +0.037 ns, hold +0.083 ns, clock-pin slew
141.9 ps, the reset's fall as in A0, 278 ECO cells in the sign-off's count
(260 added, 18 moved; 14 resized, none removed). Own checks (``make
b0-checks``): the strict deck found no item (``rel19/b0_antenna_gds.rpt``);
insertion 2.339 ns, skew 0.456 ns, utilization 52.28%, SRAM input hold
+0.088 ns, the eight ``PALETTE_BIAS`` flops on A0's leaves, all 5,918
flip-flops on the reset tree, scan shift (1,526 cycles), four-state reset,
idle power 6.4734 of 46.5853 mW (13.90%), the 8 SRAMs and 56,362 supply shapes unchanged against A0 (``make check-eco-frozen``), and every self-test failing on its cases.

Not checked
-----------
- The early side of the reset's fall was not read again (release 1.8's own
  session read 0.66 ns at the fast corner).
- No assertion checks that a memory word is read only after it is written
  since reset; the SRAM part of the reset's false path rests on it. The
  clocked fall of ``stage_second`` rests on a written proof.
- ``signoff run --release`` was not run for release 1.9.
- The cause of GRT-0703 in ``remove_buffers`` and of the segmentation fault
  in ``UnbufferMove`` was not found; both moves are left out instead.
- The clock-gate move of the closing stage has run on one gate.
