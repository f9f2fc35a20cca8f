Trials t18 and release 1.2: the idle clock and the repair rounds after routing
==============================================================================

Idle power: cause
-----------------
Release 1.1 missed the idle limit by 0.2 points in both steppings (15.20% and
15.18% against 15%). Its A0 database was read at the typical corner with
extracted wires and the idle window's activity, and OpenSTA's power summed by
instance (a script outside the repository, run once):

==========================================  =========  ============
Group, idle window                          Cells      Power (mW)
==========================================  =========  ============
Ungated tree, leaf buffers (sg13g2_buf_16)  87         2.36
Ungated tree, inner buffers                 96         3.28
Balance chain buffers                       304        1.78
Clock gates (sg13g2_slgcp_1)                2,534      0.79
Whole design, SRAMs included                           7.49
==========================================  =========  ============

The ungated tree drives 374 leaf gate clones, 69 flops and the 8 SRAMs; its
clock never stops. Its leaf buffers drive up to eight gate clock pins nearby,
yet the tree builder had only sg13g2_buf_16 to choose from. With those 87
leaf buffers swapped in place (no new wires), the idle total fell to 6.48 mW
as sg13g2_buf_8 and to 5.95 mW as sg13g2_buf_4; with the inner buffers as
sg13g2_buf_8 instead, to 6.47 mW.

Idle power: fix (commit aa9d3f8)
--------------------------------
The tree stage resizes the ungated tree's leaf buffers to sg13g2_buf_8 before
balancing, so that the balance sees their delay. The gated trees keep their
buffers: they stop in idle, and resizing them would lower the workload power
that the limit divides by. Drive 8 was chosen over drive 4 to keep the leaf
slew and the balance close to release 1.1's. In t18 the tree stage resized 61
leaf buffers and estimated 0.296 ns of skew and 2.254 ns of insertion
(release 1.1: 0.298 and 2.257 ns); balancing then added 330 buffers against
305.

Setup of A0: cause
------------------
Release 1.1's worst paths carry chains of sg13g2_buf_2 on short nets:
rebuffer9464 to rebuffer9467 on the path into ``u_staging.credits[0]`` drive
3 to 4 fF each and add 0.41 ns, rebuffer9457 and rebuffer9458 on the path into
``u_input.s_axis_tready`` add 0.33 ns, and the hold slack through them is
0.78 ns. Their numbers place them in the late repair rounds after routing,
which rebuffer again. In release 1.1 the third round ended worse than the
second (-0.125 against -0.141 ns in the flow's view), and in t18 the same
(-0.170 against -0.113 ns).

Setup of A0: attempts in this session
-------------------------------------
1. A closing stage on the read-back routed database (commit aa9d3f8, trial
   t18): extract, remove the delay-only buffers of failing paths where hold
   allows, size, route the changed nets again. On release 1.1's database its
   selection named exactly the six buffers above. In t18 the stage first
   crashed OpenROAD in OpenSTA's path walk (the ``points`` property,
   PathExpanded); reading the timing report instead, it removed one buffer
   and its router stopped with DRT-1010 (non-orthogonal jogs at SRAM and port
   pins), since it had extracted the wires in that session. B0's ECO, which
   reads its start database back but never extracts before routing, routes
   clean.
2. The same removal inside the routing stage's own repair rounds (commit
   f790ec5, t18 again): the next ``repair_design`` stopped with GRT-0703 (no
   segment reaches the pin) after three buffers were removed, and the rounds
   ended there. The removal was taken out (commit 64e44d3).
3. In release 1.2 the repair rounds after routing are four, and from the third
   on they size and swap cells only, so that they string no new chains.

Release 1.2
-----------
Release 1.2 is commit 64e44d3 from a clean checkout, 8 threads for A0.
``make signoff`` built A0 and ran its sign-off and own checks. Once A0's
final database and views existed, ``make b0-signoff`` (6 threads) was started
in the same checkout, so that B0 ran beside A0's DRC and own checks; the
``make signoff`` process was then stopped after A0's own checks, before its
own B0 step, which would have repeated that B0 run into the same folder. Both
steppings come from the one checkout and the one A0 database.

The repair rounds after routing read, in the flow's view: -0.423, -0.460,
-0.113, -0.170 and -0.078 ns (rounds 0 to 4). Sign-off then read -0.085 ns
(func, slow), 7 ps from the flow's last figure; hold +0.074 ns against the
flow's +0.081 ns.

Figures
-------
=============================  ==================  ==================  ==================  ==================
Figure                         Release 1.1, A0     Release 1.2, A0     Release 1.1, B0     Release 1.2, B0
=============================  ==================  ==================  ==================  ==================
Setup, sign-off (func, slow)   -0.091 ns (7)       -0.085 ns (9)       -1.187 ns (46)      -1.323 ns (44)
Hold, sign-off                 +0.082 ns           +0.074 ns           +0.082 ns           +0.081 ns
Skew, extracted (own)          0.537 ns            0.478 ns            0.537 ns            0.479 ns
Insertion (own)                2.417 ns            2.331 ns            2.434 ns            2.339 ns
Utilization (own)              51.74%              51.68%              51.85%              51.78%
Idle power (own)               15.20%              13.82%              15.18%              13.81%
SRAM input hold (own)          +0.084 ns           +0.074 ns           +0.085 ns           +0.081 ns
=============================  ==================  ==================  ==================  ==================

A0's idle power fell from 7.15 to 6.41 mW of standard-cell power, its clock
part from 6.73 to 5.99 mW; the workload's fell from 47.05 to 46.34 mW. A0's
worst setup path now runs from ``u_lane1.pair_pixels[19]`` through the
palette trial to ``u_lane1.u_palette.low_colour[10]``, with two drive-2
fanout buffers at 0.35 and 0.28 ns and two drive-2 repair buffers on it
(``rel12/a0_worst_setup.txt``). Of the 9 failing endpoints, the sign-off
report's worst paths name four bits of ``u_lane1.u_palette.low_colour``
(-0.085 to -0.042 ns) and ``u_staging.read_last`` (-0.052 ns). B0 misses on
the bias paths as before (``rel12/b0_worst_setup.txt``); its ECO script added
266 cells and moved none (``rel12/b0_eco.rpt``), 259 by the sign-off's
count.

Not done
--------
- A0 setup stays open at -0.085 ns. Removing the delay-only buffers needs an
  ECO stage that times the read-back database without extracting in its own
  session (for instance on the SPEF that the final stage writes) before it
  routes; not tried.
- B0 setup stays open; its cause is structural (``b0_eco.rst``).
