.. ============================================================================
.. r25_b0_bias_places.rst  Trials t32 to t35 and a re-tap: stepping B0's ECO
.. ============================================================================

==================================================================
Trials t32 to t35: the bias flop's load, diodes and A0's inverters
==================================================================

Start
-----
Release 1.5's B0 (commit 77a2ba9) missed setup by 0.114 ns at 7 endpoints,
all of them select registers of lane 1's packer (``runs/r24_release15.rst``).
Read on its final database (slow corner, its own SPEF, the flow's timer):

- The worst path (``rel15/b0_worst_setup.txt``) leaves
  ``u_config.palette_bias[7]_reg`` at 0.49 ns from clock to Q. The flop's Q
  carried 37.6 fF: the buf_16 beside it, and also its hold multiplexer
  (49 um away after legalization) and its scan successor (36 um).
- Two antenna diodes of A0 (``ANTENNA_8`` and ``ANTENNA_9``) hung on
  ``eco_lane1_error_2``, the new net of lane 1's ``error[2]`` register, about
  260 um from the register: the ECO script moved every load that does not
  lead to the selector onto the register's new net, the diodes too, although
  they protect the comparators' gates at the far end of the old net.
- Five inverters of A0 that lane 0's unit outputs now drive (bits 2 to 7)
  still stood beside the palette error registers, which drove them in A0,
  48 to 141 um from the unit. Lane 0's worst path ran about 100 um from the
  unit back to ``_42861_`` and 180 um on to the comparators.
- The ECO and closing stages counted 298 cells, the sign-off 287. The 11
  between were the antenna diodes (``CORE_ANTENNACELL``), which the sign-off's
  ``cells_added`` leaves out, as both leave out fill.

Every trial ran ``make b0-gds B0_START=`` release 1.5's A0 ``6_final.odb``
(the same database as releases 1.3 to 1.6 build) in a clean clone, 4 threads.
Slacks are the flow's own, from each stage's extraction.

Trials
------

=====  =========================================================  =========  ==================  ===============  ======
Trial  Change (each on release 1.5's ECO script)                  ECO stage  Closing rounds      ECO cells        Kept
=====  =========================================================  =========  ==================  ===============  ======
t32    The flop drives only its buf_16 (multiplexer and scan      -0.452     stopped             273 added        yes
       successor behind it); A0's diodes stay on the old net
t33    t32 and a buf_4 after each xnor2_1 or xor2_1 of a unit      -0.458     stopped             285 added        no
       that drives three or more loads (10 cells)
t34    t32 and A0's inverters and buffers that a unit output      -0.286     -0.059, -0.054,     272 added,       yes
       drives moved beside the unit's gate where that saves at               -0.054              7 moved; 301,
       least 30 um of wire (7 cells)                                                             303, 303 with
                                                                                                 diodes, 290
                                                                                                 without
t35    t34 with antenna jumpers ahead of diodes                    stopped    -                   -                no
t36    Commit b9f742a (t34's script) and the detailed placement    -0.054     +0.104 (round 1;    259 added and    yes
       optimizer (``improve_placement``) on the new cells after              no further round)   2 diodes, 7
       legalization, start cells locked                                                          moved; 281
                                                                                                 after round 1
=====  =========================================================  =========  ==================  ===============  ======

- t32 and t33 (the first runs of both) stopped in the ECO stage with
  RSZ-3006: the scan successor is a start cell, held untouchable during the
  repair, so the repeater could not take its pin. The script now lifts the
  hold around the insertion, as it does for the long-net repeaters. Both were
  run again and stopped after their ECO stages for t34.
- t33: on placement estimates the ten buffers gained 0.07 to 0.12 ns on the
  three failing start groups; after routing and extraction the ECO stage
  stood 0.006 ns worse than t32. Not kept.
- t34: the seven moves were lane 0's ``_41963_``, ``_41979_``, ``_41877_``,
  ``_41908_``, ``_42861_`` and ``_42808_`` (49 to 281 um of wire less) and
  lane 1's ``_35756_`` (76 um). The closing stage refused all three rounds,
  since it counted the diodes (11 in round 1) and stood at 301 to 303, and
  kept round 0. By the sign-off's count round 1 had 290 (266 added, 24
  moved). After round 2 the failing endpoints were again lane 1's packer
  select registers only (-0.054 ns, 6 endpoints); the worst paths start at
  the bias flops (-0.054 ns) and at lane 0's palette error registers
  (-0.051 ns), lane 1's registers stand at +0.093 ns and its valid register
  at +0.195 ns.
- t35: ``repair_antennas -jumper_only`` on the routed ECO left the same seven
  net violations after two rounds, so diodes were still needed; stopped.
- Re-tap (on t34's round 2 database, routed and extracted in a session of its
  own): the repeaters that carry the two winner bits to lane 1's packer were
  taken from the first repeater of each chain instead of the second, which
  stands by lane 0's packer. Lane 1's ``select[0]`` registers gained 0.024 ns
  and lane 0's lost 0.095 ns (to -0.036 ns); ``select[1]`` did not move.
  Not kept.

- t36: the optimizer moved no start cell (the stage now stops if one
  moves, other than the seven inverters) and turned three of the moved
  inverters. The ECO stage then needed one long-net repeater instead of four
  and two antenna diodes instead of ten, and its own slack was -0.054 ns at
  5 endpoints. The closing stage's first round added three repeaters and
  changed 19 cells, and met setup on the extraction (+0.104 ns, hold
  +0.081 ns, 281 ECO cells), so no further round ran. The trial was stopped
  after the closing stage (``t36/5_3_close_log.txt``, ``t36/eco.rpt``).

What was kept
-------------
Commit b9f742a takes t34's script and leaves the antenna diodes out of the
ECO and closing stages' count, as the sign-off's ``cells_added`` does. The
specification (section 11.4) says so; the diodes are reported on a line of
their own. The change of the closing stage's count (``flow/route_close.tcl``)
is an input of A0's closing stage, which release 1.6 rebuilt at b9f742a
(``runs/r26_release16.rst``). Commit 607ddac adds t36's optimizer step, for
the B0 run that follows release 1.6.

What is left
------------
Before t36, the paths spent about 2.0 to 2.3 ns in the unit (a drive-1
xnor2 at its head at 0.36 to 0.47 ns, a drive-1 nand3 at 0.32 to 0.43 ns)
and about 0.75 ns in the three repeaters that carry the winner from the
corridor past lane 0's packer to lane 1's. t36's placement of the unit's
cells shortened the first; the second is unchanged.
