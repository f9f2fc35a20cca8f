.. ============================================================================
.. b0_eco.rst  ECO-1 trials and the B0 build
.. ============================================================================

==========================================
Stepping B0: ECO-1 trials and build
==========================================

Stepping B0 is made by ``make b0-gds`` (``mk/eco.mk``, ``flow/eco.tcl``) from
A0's final routed database, as the specification's section 11 plans. The
script was tried four times on run r15b's routed database
(``build/b0try``) before it served the release run. Each trial stopped or
missed for a reason of the tool or of the script, given below.

=====  =========================================================  ==========================================================
Trial  What happened                                              Fix that followed
=====  =========================================================  ==========================================================
e1     ``repair_design`` over the whole design stopped on a       Repair timing only; set aside the start database's own
       start cell that the script had locked (RSZ-3006)           failing endpoints while it runs
e2     Setup repair stopped on a locked antenna diode             Antenna diodes stay unlocked; hold repair leaves input
       (ODB-0370); hold repair stopped at ``scan_in[1]``'s        paths alone, since the ECO changes none
       driver (RSZ-3009)
e3     Routed, but 324 cells added (over 300): buffering repair   One repeater per bias bit in front of each lane's unit;
       added 67 buffers, mostly on the bias nets                  setup repair by sizing only
e4     Sizing repair stopped on a locked select register          ``repair_timing -sequence sizeup``
       (ODB-0370); routed with 279 cells added, none moved,
       setup -2.081 ns on the selector paths
=====  =========================================================  ==========================================================

In every trial the netlist edit itself held: the eight ``PALETTE_BIAS`` flops
took four sinks on each of two configuration leaves, joined chain 3 as one
segment (spread 1.08% against 2%), the cones of the new flops came to 39 cells
from the resynthesized netlist, and each lane's unit (87 cells) went between
the palette error register and the selector, with the inverter that synthesis
shares between the error's adder and the selector copied for the adder.

The setup miss is structural. ``PALETTE_BIAS`` stands beside the selector, each
unit beside its lane's palette error register, and the selector's comparators
in the corridor, so a path from the bias register crosses from the corridor to
the lane and back inside one cycle, through the unit's 1.39 ns of logic. The
locked start cells leave only sizing of the new cells to the repair, and the
allowance leaves no room for buffering it.

B0 of the release run
=====================

``make b0-signoff`` at commit 1d07100 built B0 on the release run's A0
database: 279 cells added, none moved, none removed, 72 nets rerouted, two
antenna rounds (``rel1/eco_b0.rpt``). ``signoff run`` gave SIGNOFF FAIL with
26 checks passed (``rel1/signoff_b0_summary.txt``): bench, coverage, mutants,
gate-level simulation, equivalence with the resynthesized patched RTL, LVS,
antennas, grid, IR drop and power among them. The misses and their causes:

=============  =============================================  ==================================================
Check          Miss                                           Cause
=============  =============================================  ==================================================
slack          Setup -2.081 ns, 203 endpoints                 The bias paths described above
electrical     Fanout 16 on a new cone cell and on a          No fanout repair on the ECO's new nets; the new
               ``scan_en`` leaf; 370 fF on                    flops took their neighbour's scan-enable net; the
               ``u_input.input_data[39]``                     decode was placed by the corridor
routing, drc   9,762 minimum-area and 3 spacing markers       The database was saved after extraction, which
                                                              drops the router's patches
frozen         The clock tree changed by the eight new        The exception named the two leaves, while the
               flops                                          check names the added sinks
=============  =============================================  ==================================================

The script now saves before extraction, gives the new flops reset and
scan-enable nets with a free load, places the cones by the cells they connect
to, and splits any new net over eight loads; the configuration excepts
``u_config.palette_bias*``. These fixes were started as a second B0 build on
the same database and have not reached sign-off.

B0's own checks on that build: insertion 2.424 ns, skew 0.717 ns (fail),
utilization 51.28%, SRAM input hold +0.041 ns, scan shift through all eight
chains (chain 3 of 747 flops) and four-state pass. ``check-config-leaves``
fails its rule of four sinks a leaf, which B0's two loaded leaves exceed by
design (eight, the fanout limit), and ``check-idle-power`` did not build its
simulation of the B0 netlist. The ``flop_on_root`` case of the clock check's
self-test stopped on a line of the annotation report that the check did not
read (fixed in commit a813aa9, after this build).

``make check-eco-frozen``, run afterwards on the same two databases, found
every supply wire and via and every SRAM place and orientation unchanged, but
the SRAMs' placement status changed from FIRM to PLACED: the script locked all
start cells for legalization and then released them as PLACED. It now gives
each start cell its own status back (not yet run).

Second B0 build
===============

The fixed script (commit 02a1a1e) built B0 again on the same A0 database:
284 cells added, none moved, two antenna rounds, and the flow read -1.992 ns of
setup and +0.031 ns of hold. ``make check-eco-frozen`` passed (8 SRAMs and
56,362 supply shapes unchanged). ``signoff run --only
electrical,frozen,routing,slack,goals`` on it (not a full sign-off) gave:

- routing: every rule held, so the minimum-area markers are gone;
- frozen: pins, pin order, outline and clock tree held with the new flops
  excepted, and the goal's figure ``eco_cells`` read 254;
- slack: setup -1.992 ns at 66 endpoints (-54.74 ns in all), hold passed;
- electrical: fanout passed; slew 2.813 ns at 4 pins of the bias write decode,
  whose output now crosses from the input register to the corridor without a
  repeater; A0's two capacitance pins remain.

Its DRC, LVS, bench, equivalence and own checks were not run before the stop.

Release 1.1
-----------
Release 1.1 (commit 2674c96) made B0 from its own A0 in one ``make signoff``.
The ECO repeated seven new nets whose estimated slew passed 1.0 ns, among them
the index decode's nor4_1 cells. Sign-off: 28 checks passed, setup -1.187 ns at
46 endpoints (pending); ``electrical`` and ``drc`` failed only on their pending
rows, which had nothing left to cover and are removed; frozen items and the
258-cell disturbance goal pass. Own checks: skew 0.537 ns, insertion 2.434 ns,
utilization 51.85%, SRAM hold +0.085 ns, scan shift through eight chains, the
configuration leaves under B0's rule, SRAM places and supply wires unchanged,
all pass; idle power, now built and run with B0's bench, is 15.18% (miss,
pending). Excerpts are in ``rel11/``.

