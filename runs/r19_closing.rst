Trials t20 to t23: a closing ECO on A0's routed database
========================================================

Start
-----
Release 1.2 (commit 64e44d3) signed off A0 with setup alone open: -0.085 ns
at 9 endpoints, -0.351 ns in all. Each trial below starts from that
release's routed database (``5_2_route.odb``) and the SPEF that its finish
stage extracted from it (the routing stage did not yet write one after its
antenna rounds). Read this way, the flow's timer gave -0.085 ns setup and
+0.074 ns hold, the same figures as the sign-off run of release 1.2.

The worst paths then: lane 1's palette trial into
``u_lane1.u_palette.low_colour[10]``, ``[15]``, ``[9]`` and ``[20]``, with a
drive-2 repair buffer on a 4 fF net (rebuffer9667, 0.24 ns) and two drive-2
fanout buffers in series (0.35 and 0.28 ns), and ``u_staging.read_last``,
where an sg13g2_o21ai_1 (the kit has no larger o21ai) drives 65 fF at 1.0 ns
of slew and 0.89 ns of delay.

Trials
------
Each trial runs ``flow/route_close.tcl`` as it stood then, with 8 threads,
and then the finish stage, whose extraction gives the figure.

t20: sizing and pin swaps
  One round: remove the delay-only buffers of failing paths (rebuffer9667),
  ``repair_timing -sequence sizeup,swap`` at a 0.03 ns margin, hold repair,
  legalize, route the changed nets. In the session +0.005 ns; extracted
  after routing -0.095 ns. The resizer drops the wires of every net whose
  pins it changes, and those nets are then timed on an estimate: twelve pin
  swaps put the 113 fF net of wire2841 at 90 fF, and after routing the swap
  on ``_67803_`` made ``u_staging.read_last`` 0.04 ns worse than at the start.
  Pin swaps were taken out.

t21: the resizer's buffering moves
  ``-sequence unbuffer,sizeup,buffer``: OpenROAD crashed (signal 11) in
  ``UnbufferMove`` / ``estimateSlewsAfterBufferRemoval``. With
  ``sizeup,buffer`` the repair stopped with RSZ-0074 (no tree from the global
  routes for ``fanout4985/X``). Neither move is used. The stage's own
  repeaters took their place: a drive-4 buffer at each gate of a failing
  path whose output slew passes 0.5 ns, kept if the slack at the gate rose
  by 0.02 ns in the session. Two were kept, 34 cells were sized up;
  in the session +0.073 ns, extracted -0.007 ns (2 endpoints, -0.012 ns in
  all).

t22: a second round on t21's result
  All four repeater trials were judged worse and removed again, and the
  session then read +0.100 ns with one cell changed: after ``insert_buffer``
  the gate's net keeps the extracted parasitics of its whole old wire (54 fF
  on a net from the gate to the repeater beside it), so the trial judged
  each repeater on the old wire, and a net whose repeater was removed again
  is timed on its estimate. The run itself ended with STA-0341, since the
  script was rewritten while it ran; no figure after routing.

t23: repeaters by rule, rounds each extracted in a session of their own
  The repeaters are placed by the slew rule alone (buffers and inverters
  are left to sizing), and each round's database is saved and extracted by
  ``flow/extract.tcl`` in a new OpenROAD session, whose SPEF the next round
  reads. The stage keeps the round with the best extracted setup slack.

  ============================  ==========  ==========
  Figure                        Round 0     Round 1
  ============================  ==========  ==========
  Setup, slow, flow's view      -0.085      +0.008
  Hold, flow's view             +0.074      +0.081
  Buffers removed                           1
  Repeaters added                           5
  Cells changed                             42
  Nets routed again                         100
  Router and antenna markers                0
  ============================  ==========  ==========

  In the session, before routing, the round read -0.004 ns; after routing
  and extraction +0.008 ns. The worst endpoints after the round are clock
  gate enables (``_68678__clone952`` +0.008 ns) and ``u_staging.read_last``
  (+0.033 ns). ``signoff run signoff/fmc_enc.toml --only slack`` on t23's
  final database: setup +0.008241 ns, hold +0.080773 ns, every slack item
  passing; it failed only the pending row for A0's setup, which it asked to
  remove (``t23/signoff_slack.txt``).

Decision
--------
The closing stage of t23 is the flow's (commit 9c8ac9c), and A0's setup row
left ``signoff/pending`` (commit a23f498). Release 1.3 is the full run from
a clean checkout of that commit; ``route_detail.tcl`` now writes the SPEF
after its last antenna routing, which the trials took from the finish stage.

Weaknesses
----------
- The margin is small: +0.008 ns. The round stops at zero slack, and its
  in-session timing of the changed nets was 0.012 ns pessimistic in t23
  and 0.08 to 0.1 ns optimistic in t20 and t21.
- The repeater rule places a buffer without a timing trial; a repeater that
  slows its path is seen only in the next round's extraction, and the stage
  then keeps the earlier round.

Files
-----
``t23/5_3_close.rpt`` (the stage's table), ``t23/round1_setup_endpoints.txt``
(worst endpoints after round 1), ``t23/signoff_slack.txt`` (the sign-off
console lines).
