.. ============================================================================
.. r21_b0_closing.rst  Trials t24 and t25: stepping B0's setup after ECO-1
.. ============================================================================

==============================================================
Trials t24 and t25: the closing stage on stepping B0
==============================================================

Start
-----
Release 1.3 (commit a23f498) left B0 with setup alone open: -1.370 ns at 31
endpoints, -30.21 ns in all. Its worst path (``runs/rel13``, B0 worst setup
excerpt) starts at ``u_config.palette_bias[3]_reg``, whose Q drove 126 fF
(0.69 ns), passes a repeater in front of lane 0's unit (0.28 ns), the unit's
saturating subtractor (2.82 ns from the repeater to the unit's output), and
then A0's comparators and winner logic, which carry the winner about 700 um
to ``u_lane1.u_packer.gen_slice[1].select[1]_reg`` (3.86 ns, 0.85 ns of it in
three wire buffers).

What the structure allows
-------------------------
Read on release 1.3's A0 database (``6_final.odb`` with its slow SPEF, the
flow's timer, slow corner):

- From the palette error registers to the packer's select registers A0 has
  +1.94 ns; from the Haar error registers +0.68 ns. The unit sits on the
  first of these paths, and the bias flops launch about 0.3 ns later than
  the error registers (their Q carries the long wires).
- The subtraction could move into the cycle before, ahead of the palette
  error register, using the bias register's next value (its D input): the
  register then holds the biased error whenever the selector reads it, in
  every cycle, so the write boundary of the interface (section 3) stays at
  C - 6. A0 leaves +0.66 ns (lane 0) and +1.10 ns (lane 1) at that
  register's D input, and the unit alone takes 1.56 ns (below), so this is
  not done. (Release 1.3's README and pending row said that moving the
  subtraction would change the boundary; it would not, timing rules it out.)
- An override form, in which the palette's biased comparisons against the
  other three trials force the winner after A0's selector, needs the lanes'
  errors multiplexed again: synthesized alone it came to 461 cells and
  4.31 ns, over the allowance and slower.
- The unit alone (``flow/synth_unit.tcl`` settings, slow corner, 30 fF on
  each output, no wires): Yosys's default carry map 87 cells, 1.559 ns;
  Sklansky 95 cells, 1.417 ns; Kogge-Stone 127 cells, 1.341 ns; Han-Carlson
  98 cells, 1.252 ns. Not taken up here: the faster maps add 16 to 22 cells
  to the two units, and the closing stage below needs the allowance.

t24: the closing stage on release 1.3's B0
------------------------------------------
``flow/route_close.tcl`` as of commit 9c8ac9c, run on release 1.3's B0
``5_2_route.odb`` with its own SPEFs, 6 threads.

=====  ==============  ===========  =====================================================
Round  Setup (ns)      Hold (ns)    Changes
=====  ==============  ===========  =====================================================
0      -1.370          +0.081       Release 1.3's B0
1      -0.799          +0.079       2 bias repeaters removed as delay-only, 10 repeaters,
                                    54 cells changed, 119 nets routed again
2      -0.822          +0.081       6 cells changed, 76 nets routed again
=====  ==============  ===========  =====================================================

Round 3 was stopped to free the cores for the release run. Against A0's final
database, round 1 had 278 cells added and 24 moved, 302 in all, over the
allowance of 300. The stage then knew nothing of the allowance.

t25: commit 90929e2 on release 1.3's A0
---------------------------------------
``make b0-signoff THREADS=8 B0_START=`` release 1.3's A0 ``6_final.odb``,
from a clean clone of commit 90929e2. The commit gives B0 the closing stage
(5_3_close) and keeps a round only while its cells added or moved against
the ECO's start database stay within ``eco_cell_limit``; and it puts one
sg13g2_buf_16 repeater beside each bias flop, driving both lanes' units, in
place of one in front of each unit (8 cells fewer).

=====  ==============  ===========  =========  =================================================
Round  Setup (ns)      Hold (ns)    ECO cells  Changes
=====  ==============  ===========  =========  =================================================
0      -1.098          +0.081       258        ECO stage alone: the bias flop's Q now 0.55 ns
                                               and its repeater 0.21 ns (0.97 ns before)
1      -0.764          +0.081       289        1 buffer removed, 6 repeaters, 53 cells changed
2      -0.686          +0.081       296        2 repeaters, 11 cells changed
3      -0.616          +0.081       296        1 cell changed, 19 nets routed again
=====  ==============  ===========  =========  =================================================

The stage kept round 3. The sign-off run on the result gave SIGNOFF OPEN
with 30 checks passed and slack alone open: setup -0.616 ns at 30 of 14,896
endpoints, -9.153 ns in all (``t25/signoff_slack.txt``), the same figure as
the stage's own extraction; hold +0.081 ns; frozen items pass, with 288 ECO
cells by the sign-off's count (259 added, 29 moved, 48 resized, 1 removed).
Excerpts: ``t25/5_3_close.rpt``, ``t25/b0_worst_setup.txt``,
``t25/summary.txt``.

What is left
------------
The worst path of t25 (``t25/b0_worst_setup.txt``) spends 0.84 ns from the
bias flop's clock pin through its repeater, 2.31 ns in lane 1's unit, where
drive-1 nand3 gates (the kit has no larger nand3) drive fanouts of five and
six, and 4.04 ns in A0's comparators, winner logic and the wire to the select
registers. The allowance is nearly spent (288 of 300 by the sign-off's count,
296 by the stage's). What could
still serve, none of it tried: a unit mapped with a faster carry tree and
for the loads it meets in place, the bias register's cone built from the
start database's own decode instead of a copy (38 of the ECO's cells), and a
lane's select registers fed from a winner copy near them.
