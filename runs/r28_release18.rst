.. ============================================================================
.. r28_release18.rst  Release 1.8: the reset's fall timed at the stream ports
.. ============================================================================

Release 1.8: the reset's fall timed at the stream ports
=======================================================

Cause
-----
A reset of the encoder alone clears ``m_axis_*`` and ``s_axis_tready``
within the cycle in which ``rst_n`` falls, through the synchronizer's clear,
the reset tree and the port registers' clear. Nothing timed that path: the
functional SDC bounded only the wire from ``rst_n`` to the synchronizer, and
OpenSTA leaves the clear arcs out unless ``sta_preset_clear_arcs_enabled`` is
set. On the shared reset net, repair_design had strung up to ten drive-2
buffers from the synchronizer to a port register.

Fix
---
- Interface 7 and integration notes 2 and 3: for a reset of the encoder
  alone, ``rst_n`` falls from a register on ``clk`` at most 0.5 ns after the
  edge at the mean clock arrival. A reset that also resets both partners may
  fall at any time.
- Functional SDC: the clear arcs are on for the 132 port registers and
  ``stage_second`` only, and ``set_max_delay -ignore_clock_latency`` bounds
  the fall of ``rst_n`` to each stream output at 7.27 - 0.22 - 0.5 = 6.55 ns,
  from which the timer takes the output's delay. The captures of that cycle
  behind the port registers and the clocked fall of ``stage_second`` are false
  paths, with the reasons of specification section 10.
- ``flow/place.tcl``: before repair_design, the port registers of each edge
  move onto a branch of their own at the reset select (a buf_16 each), and the
  rest of the tree hangs on a third buf_16 there.
- ``make check-reset-reach`` walks the reset tree of the layout and fails if
  a flip-flop's clear is not on it through buffers and inverter pairs, which
  the false paths rest on. Its two damage cases fail it.

The first SDC (ea7b54e) gave the fall a clocked input delay and left every
register's clear arc on. The sign-off's sdc check then asked for an input
budget of ``rst_n``, which the locked limits do not give, and the place stage
took 1,187 s against 124 s. ``signoff run --early`` on a placement of the
second form (497fecd) passed lock, constrained, exceptions and sdc.

Before and after
----------------
Release 1.7's A0 layout, rebuilt from 6b6f7a5 in a clean checkout, timed
with the new constraints (``signoff run --only timing``): SIGNOFF FAIL on
``output_setup/func/slow_1p08V_125C``, -1.42 ns from ``rst_n`` to
``m_axis_tdata[109]``, 131 of 140 output endpoints missing
(``rel18/a0_before_reset_fall_path.txt``). On its placement the same path
read -1.68 ns at ``m_axis_tvalid``; with the branches (trial t38, placement
parasitics) it read +0.01 ns at ``m_axis_tdata[51]``.

Run
---
One clean clone, ``build`` linked to an empty cache folder, 8 threads for
the flow, 4 to 6 for each sign-off run, several side by side.

1. ``make gds views`` at 497fecd stopped at the end of detailed routing
   (58 minutes in): the branch nets shared their buffers' names, and the SPEF
   reader took their nodes (``port_reset_west:12``) for pins of those
   instances, which the stage counts as an error. Commit 7931cb5 names the
   buffers apart.
2. ``make gds views`` at 7931cb5 rebuilt A0 from placement on (synthesis to
   global placement kept: no input of theirs differs).
3. The checkout was moved forward to f04d37f, which changes no A0 stage
   input. There ``signoff run signoff/fmc_enc.toml --record`` and A0's own
   checks ran, ``make b0-gds`` made B0 from A0's final database, and B0's
   sign-off (``--record``) and own checks (``make b0-checks``) ran side by
   side. ``signoff run --release`` for A0 ran at 9a79409, which records A0's
   figures.
4. ``signoff run tests/cases/reset_assertion/fmc_enc_late_fall.toml --only
   timing`` on A0's database: the fall with a 2.0 ns budget.

Results
-------
A0: SIGNOFF PASS, 29 passed (lock not applicable in that checkout, which
has no lock to compare; ``signoff lock`` passes in the project). Setup
+0.029 ns, hold +0.080 ns. The reset's fall: +0.332 ns at the slow corner
(``rst_n`` to ``m_axis_tdata[64]``, 2.618 ns against 2.950 ns,
``rel18/a0_reset_fall_path.txt``), +1.307 ns typical, +1.873 ns fast. The
closing stage went from -0.065 ns to +0.029 ns in two rounds
(``rel18/a0_5_3_close.rpt``). Own checks all pass: insertion 2.364 ns, skew
0.508 ns, utilization 51.73%, SRAM input hold +0.083 ns, configuration
leaves, every one of 5,910 flip-flops on the reset tree, scan shift through
8 chains (1,510 cycles), four-state reset, idle power 6.4418 of 46.4110 mW
(13.88%) (``rel18/summary.txt``).

The shortest fall, read with hold put back on ``rst_n`` in an own session at
the fast corner on the view's SPEF (``rel18/reset_fall_min.tcl``), is
0.66 ns from the pin to ``s_axis_tready`` (``rel18/a0_reset_fall_min_fast.txt``).
A fall at or after the mean arrival thus changes no output before the
partners' 0.05 ns hold window ends. No sign-off item holds this side.

The late-fall case fails as it must: ``output_setup/func/slow_1p08V_125C``
-1.168 ns at ``m_axis_tdata[64]`` (131 of 140 endpoints) and
``output_setup/func/typ_1p20V_25C`` -0.193 ns (``rel18/a0_late_fall_timing.txt``).

The timing models now hold a combinational fall arc from ``rst_n`` to each
of the 132 stream outputs (2.23 ns to ``m_axis_tlast`` at the smallest load
in the slow model).

B0: SIGNOFF PASS, 30 passed (lock not applicable, as for A0). Setup
+0.100 ns, hold +0.081 ns, the reset's fall as in A0 (+0.332 ns slow,
+1.307 ns typical, +1.873 ns fast). 274 ECO cells in the sign-off's count
(262 added, 12 moved; 10 resized, none removed). The ECO stage added 259
cells and 6 antenna diodes and moved 6 (-0.030 ns), and the first closing
round met setup (+0.100 ns, 274 cells; ``rel18/b0_eco.rpt``,
``rel18/b0_5_3_close.rpt``). Own checks all pass: insertion 2.374 ns, skew
0.510 ns, utilization 51.84%, SRAM input hold +0.082 ns, the eight
``PALETTE_BIAS`` flops on A0's leaves, all 5,918 flip-flops on the reset
tree, scan shift (1,526 cycles), four-state reset, idle power 6.4471 of
46.5258 mW (13.86%), SRAM places and 56,362 supply shapes unchanged.

A0's ``signoff run --release`` at 9a79409 gave SIGNOFF PASS (30 passed,
``record`` among them). B0's ``--release`` run was not made in this
session. Release 1.8 is commit 94a1059, which records B0's figures.

Not checked
-----------
- The early side of the reset's fall is no sign-off item (see above).
- No assertion checks that a memory word is read only after it is written
  since reset; the SRAM part of the reset's false path rests on it.
- The clocked fall of ``stage_second`` rests on a written proof.
