.. ============================================================================
.. integration.rst  Integration notes for the chip level
.. ============================================================================

==========================================
Tamarisk-FMC encoder: integration notes
==========================================

The encoder ``fmc_enc`` is delivered as one flat hard block in IHP SG13G2, in
two steppings. A0 is built from the RTL, and B0 is A0 with ECO-1, made by a
script on A0's routed database. Both steppings have the same outline, pins,
power grid and constraints, so the chip level places, feeds and clocks either
one in the same way. Behaviour at the ports is defined in
*Tamarisk-FMC encoder: interface*. The floorplan, supply and timing budgets
are derived in *Tamarisk-FMC encoder: specification*, sections 8 to 10.

The sign-off state of each stepping, with its figures and the run that made
them, is given in the README's targets table.

1 Pins
======

The die is 2,179.20 x 1,462.86 um with its long edges north and south, fixed
at RTL freeze (specification, section 8). The floorplan step places the pins
by query, in the groups listed below.

==============  ==========================================  =====  =========  ===============================================
Group           Pins                                        Edge   Layer      Place
==============  ==========================================  =====  =========  ===============================================
Pixel stream    ``s_axis_tdata``, ``s_axis_tvalid``,        West   Metal3     One ordered group in a 100 um window centred
                ``s_axis_tready``, ``s_axis_tuser``,                          on the die's mid-height (y = 731.43 um)
                ``s_axis_tlast`` (53 pins)
Code stream     ``m_axis_tdata``, ``m_axis_tvalid``,        East   Metal3     One ordered group in a 200 um window centred
                ``m_axis_tready``, ``m_axis_tuser``,                          on the die's mid-height
                ``m_axis_tlast`` (132 pins)
Clock           ``clk``                                     South  Metal2     A 4 um window at the centre of the corridor
                                                                              between the SRAM columns (x = 995.6 um)
Reset and test  ``rst_n``, ``test_mode``, ``scan_en``,      South  Metal2     A 120 um window centred on the clock pin,
                ``scan_in[7:0]``, ``scan_out[7:0]``                           order chosen by the pin placer
Supply          ``VDD``, ``VSS``                            Top    TopMetal1  Vertical straps over the core (section 4)
==============  ==========================================  =====  =========  ===============================================

Both stream groups run from south to north in bus order, data first. The pixel
stream starts at ``s_axis_tdata[0]`` and ends with ``s_axis_tdata[47]``,
``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tuser[0]``, ``s_axis_tuser[1]``
and ``s_axis_tlast``. The code stream starts at ``m_axis_tdata[0]`` and ends
with ``m_axis_tdata[127]``, ``m_axis_tvalid``, ``m_axis_tready``,
``m_axis_tuser`` and ``m_axis_tlast``. Pins stand at least two routing tracks
apart (0.84 um on Metal3, 0.96 um on Metal2). The exact places are those of
the LEF abstract (section 6), and B0 keeps A0's.

The block routes signals on Metal1 to TopMetal1 only. Its abstract marks every
layer that it uses as blocked over the whole outline, so the chip can route
over the block on TopMetal2 alone.

2 Port budgets
==============

Each port delay is the chip's share of a path that crosses the boundary. An
input delay is the time that the chip may take from its clock edge to the
block's pin, and an output delay is the time that the chip needs from the
block's pin to its capturing edge. The block closes the rest of the period in
its own sign-off. The budgets come from the specification, section 10, and
stand in the locked sign-off limits of both steppings. They are given below
for each mode as maximum and minimum in ns. A port that a mode holds constant
is given with its value.

=======================================================================  ===  ==============  ============  ==============
Ports                                                                    Dir  ``func``        ``shift``     Driver or load
=======================================================================  ===  ==============  ============  ==============
``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``                     in   2.9 / 0         Held at 0     sg13g2_buf_4
``s_axis_tvalid``                                                        in   2.9 / 0         2.9 / 0       sg13g2_buf_4
``s_axis_tready``                                                        out  2.9 / 0         2.9 / 0       10 fF
``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast``  out  3.6 / 0         3.6 / 0       20 fF
``m_axis_tready``                                                        in   3.6 / 0         Held at 0     sg13g2_buf_4
``scan_in[7:0]``                                                         in   Held at 0       6.0 / 0       sg13g2_buf_4
``scan_en``                                                              in   Held at 0       6.0 / 0       sg13g2_buf_4
``scan_out[7:0]``                                                        out  6.0 / 0         6.0 / 0       10 fF
``test_mode``                                                            in   Held at 0       Held at 1     sg13g2_buf_4
``rst_n``                                                                in   See below       Held at 1     sg13g2_buf_4
``clk``                                                                  in   7.27 ns period  20 ns period  sg13g2_buf_4
=======================================================================  ===  ==============  ============  ==============

Both modes use 220 ps setup and 50 ps hold uncertainty and a 5% early and late
derate on cells and nets. A minimum delay of 0 means that the block is
hold-clean for input changes from its reference edge on, and that its outputs
change no earlier than that edge.

The release of ``rst_n`` is asynchronous to ``clk`` and has no budget. The
block bounds its own wire from the pin to the reset synchronizer at 2.0 ns.
The fall of ``rst_n`` has a budget only for a reset of the encoder alone while
the stream partners run (section 3). It must then come from a register on
``clk`` and reach the pin at most 0.5 ns after the block's mean clock arrival.
The block bounds the fall from the pin through the synchronizer, the reset
tree and the port registers' clear to each stream output at 6.55 ns (the
period less the 220 ps setup uncertainty and the 0.5 ns) less that output's
delay, so that ``m_axis_*`` and ``s_axis_tready`` settle before the partners'
next edge. The sign-off times this bound at every corner.

Every budget counts from the block's mean clock arrival, not from the ``clk``
pin. The constraints give each delay against the clock pin of the register
nearest the mean arrival of the block's registers at every corner, as the
sign-off's ``at_mean_arrival`` procedure chooses it, and against the clock
source while the tree does not yet exist. The stream port registers stand
within 300 ps of that mean (specification, section 10). The chip must
therefore balance its clock to the block's ``clk`` pin as to a sink with the
block's insertion delay, so that the upstream line buffer and the frame-memory
controller see their clock edges when the block's registers do. The insertion
delay of the signed-off database of each stepping is given in the README's
targets table. The timing models of section 6 time the ports against the
``clk`` pin with the block's clock tree included.

3 Clock, reset and test
=======================

The block has one clock, ``clk``, and one reset, ``rst_n``. The clock runs at
137.5 MHz (7.27 ns) in the functional mode and at 50 MHz (20 ns) in scan
shift. There is no other clock.

``rst_n`` is active low and asynchronous. It asserts the reset of every flop at
once. In the functional mode it is released through the block's two-stage
synchronizer at the second rising edge of ``clk`` after ``rst_n`` rises. It
must stay low for at least 3 cycles of ``clk`` with the clock running
(interface, section 7).

A reset that also resets the upstream line buffer and the frame-memory
controller may come from any domain. A reset of the encoder alone, while both
partners keep running, must fall from a register on ``clk`` within 0.5 ns of
the rising edge at the block's mean clock arrival (section 2). The stream
outputs clear within that cycle, so a later fall would change them inside
the partners' sampling window. The stream port registers take the reset
through branches of their own at the synchronizer for this reason.

For test, ``test_mode`` is strapped high for the whole test. This bypasses the
synchronizer, so ``rst_n`` acts on every flop directly. The tester applies the
reset before the test with the clock stopped, and holds ``rst_n`` high through
shift and capture. ``scan_en`` selects shift (high) or capture (low) and is
also the test enable of every clock gate. Eight chains run from ``scan_in[n]``
to ``scan_out[n]``. They are balanced within 2%, and each starts and ends near
the south edge. The reset synchronizer's two stages sit next to each other in
one chain. The length and the first and last flop of each chain are written to
the scan report of each database (``reports/4_scan_chains.rpt`` in its build
folder).

The chip must hold the inputs below as listed, because the constraints of each
mode rely on these values.

=======================================================================  ===============  ==========================
Input                                                                    Functional mode  Scan test
=======================================================================  ===============  ==========================
``test_mode``                                                            0                1
``scan_en``                                                              0                Driven by the tester
``scan_in[7:0]``                                                         0 (tied low)     Driven by the tester
``rst_n``                                                                Chip reset       1 during shift and capture
``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``, ``m_axis_tready``  Traffic          0
``s_axis_tvalid``                                                        Traffic          0
=======================================================================  ===============  ==========================

With the stream inputs low no beat is presented during shift or capture. The
shift constraints still time ``s_axis_tvalid`` with its functional budget,
because as a constant it would hold the input unit's clock gate closed in the
timer, which does not follow the gate's test enable. ``scan_out`` follows the
last flop of its chain in the functional mode too, so it keeps its 6.0 ns
budget there. The chip may leave it unconnected outside test.

4 Power
=======

The block has one supply pair, ``VDD`` and ``VSS``. The SRAMs' supply pins
(``VDD!``, ``VDDARRAY!`` and ``VSS!``) are joined to it inside the block. The
supply pins are vertical TopMetal1 straps over the whole core height, as
listed below.

=======  =========  ======  =======  =================================
Net      Layer      Width   Pitch    Place
=======  =========  ======  =======  =================================
``VDD``  TopMetal1  2.2 um  75.6 um  Vertical, over the core height
``VSS``  TopMetal1  2.2 um  75.6 um  Vertical, 37.8 um from ``VDD``
=======  =========  ======  =======  =================================

The block draws nothing on TopMetal2. The chip grid is taken to be horizontal
TopMetal2 straps at a 150 um pitch, which cross every block strap and connect
to it with TopVia2 at the crossings (specification, section 9). Inside the
block, Metal1 rails follow the rows and Metal5 straps join the SRAMs' Metal4
supply pins to TopMetal1.

The static drops of the chip grid and of the block add, so the limit is shared
between the two levels. The block's share is 3% of the supply on each rail
(``ir_drop_pct`` in the locked limits of both steppings), which is 36 mV at the
typical 1.20 V. The sign-off measures it at the sustained-workload power with
the block fed over its TopMetal1 pins, so every drop up to those pins belongs
to the chip. What is left for the chip is its own limit less 3% of the supply,
for the package, the pads and the chip grid down to the block's pins. The chip
must budget with the 3% limit, not with a measured figure, so that either
stepping fits the same grid. The block's workload power, from which its supply
current follows, is recorded for each sign-off run as ``power_mw`` in
``runs/signoff.csv``.

5 Configuration registers
=========================

Configuration arrives in-band on the pixel stream as register beats, with
``s_axis_tuser[1]`` high, the index in ``s_axis_tdata[39:32]`` and the value in
``s_axis_tdata[15:0]``. The registers of each stepping are listed below
(*Tamarisk-FMC encoder: interface*, section 3). They cannot be read.

=====  ================  ======================  =====  ========================  =========  =====
Index  Name              Value                   Reset  Legal values              A0         B0
=====  ================  ======================  =====  ========================  =========  =====
0      ``FRAME_WIDTH``   ``tdata[15:0]``         1920   Multiple of 16, 16..1920  Yes        Yes
1      ``FRAME_HEIGHT``  ``tdata[15:0]``         1080   Even, 2..2046             Yes        Yes
2      ``PALETTE_BIAS``  ``tdata[7:0]``, 8 bits  0      0..255, ``tdata[15:8]``   No effect  Yes
                                                        = 0
=====  ================  ======================  =====  ========================  =========  =====

``FRAME_WIDTH`` and ``FRAME_HEIGHT`` are shadowed and take effect at the next
frame start. In A0 a write to index 2 is transferred and has no effect. In B0
``PALETTE_BIAS`` has no shadow. A write transferred at edge C applies to every
block, in either lane, whose last pixel beat was transferred at edge C - 6 or
later, and blocks before that boundary are judged with the old value
(*Tamarisk-FMC encoder: interface*, section 3). At its reset value of 0, B0
selects exactly as A0. A0 ignores writes to index 2, so one configuration
sequence can serve both steppings.

6 Views
=======

``make views`` writes the hand-off views of a stepping from its final database
(``6_final.odb``, after fill) into ``views/`` in its build folder. A0's views
come from ``build/fmc_enc`` by ``make views``. B0's come from the ECO build
folder ``build/fmc_enc_b0`` by ``make b0-gds`` (``mk/eco.mk``), which needs
A0's final database, applies the ECO to it and then runs the same finish and
views steps. The files are listed below. They land in ``build/fmc_enc/views/``
for A0 and under the same names in ``build/fmc_enc_b0/views/`` for B0.

=====================  ==================================================  ==========================
File                   Content and source                                  Corner
=====================  ==================================================  ==========================
``6_final.gds``        Layout with cells and SRAMs, streamed by KLayout    None
                       from the final DEF
``6_final.v``          Final netlist, without fill cells and supply pins   None
``fmc_enc.lef``        Abstract, every used layer blocked                  Written in the slow session
``fmc_enc_slow.lib``   Timing model (library ``fmc_enc_slow``)             slow_1p08V_125C
``fmc_enc_typ.lib``    Timing model (library ``fmc_enc_typ``)              typ_1p20V_25C
``fmc_enc_fast.lib``   Timing model (library ``fmc_enc_fast``)             fast_1p32V_m40C, SRAMs
                                                                           fast_1p32V_m55C
``fmc_enc_slow.spef``  Extracted parasitics, wire capacitance x 1.12       slow
``fmc_enc_typ.spef``   Extracted parasitics, wire capacitance x 1.00       typ
``fmc_enc_fast.spef``  Extracted parasitics, wire capacitance x 0.88       fast
``fmc_enc_func.sdc``   Functional constraints as the timer holds them,     Own session, slow libraries
                       with the reference registers of section 2 named
``fmc_enc_shift.sdc``  Shift-mode constraints, resolved in the same way    Own session, slow libraries
=====================  ==================================================  ==========================

Each corner is written in an OpenROAD session of its own, because with several
corners loaded the timing model takes the slow clock-to-output into the fast
view. Each session extracts the final database with the kit's rules, writes
the SPEF, reads it back and writes the timing model from the functional
constraints with the clock propagated. The capacitance scale of a corner
stands in the SPEF's ``*C_UNIT`` line, not in its values. The models are
written without the assumed input driver (the ports SDC leaves
``set_driving_cell`` out when ``::timing_model_view`` is set), because a model
counts the driver's delay into every arc, the clock port's included. The
functional constraints hold ``scan_en`` and ``scan_in`` constant, so the
models hold no arcs at ``scan_en`` and ``scan_in``; in shift mode the chip
meets their budgets of section 2 at the pins. The port registers' clear arcs
give each model a combinational fall arc from ``rst_n`` to every stream
output, against which the chip can time its reset register (section 3). Release
1.3 and earlier wrote them after ``set_drive 0``, which does not take a
driving cell off. In a trial on release 1.3's A0 the fast model with the
driver gave a minimum clock insertion of 0.759 ns (0.739 ns without), a
clock to output at ``m_axis_tlast`` of 1.191 ns (1.171 ns) at the smallest
load, clock to output up to 20 ps later over its 560 arcs, and input setup
constraints up to 12.5 ps smaller and hold constraints up to 12.6 ps larger.
Outputs that change later in the model than in the block would hide hold
misses at the top. The
netlist with supply pins, ``6_final_pg.v``, stays in the build folder.

Each mode's SDC is written in a session of its own that reads only that
mode's file in ``constraints/``, with the driver of section 2. The source files in ``constraints/`` source
``constraints/fmc_enc_ports.sdc`` and the installed sign-off's ``sdc.tcl`` for
the mean-arrival reference, so the written files are the ones to hand over.

7 Differences between A0 and B0
===============================

B0 is A0 with ECO-1 (*Tamarisk-FMC encoder: specification*, section 11). The
ECO script works on A0's final routed database, and the RTL change is a patch
that make applies to a copy of the RTL, which serves as B0's reference for
equivalence. The differences are listed below.

================  ====================================  ====================================================
Item              A0                                    B0
================  ====================================  ====================================================
Database          Built from the RTL in                 A0's final database with the ECO and the closing
                  ``build/fmc_enc``                     stage within the ECO's allowance, in
                                                        ``build/fmc_enc_b0``
Registers         ``FRAME_WIDTH``, ``FRAME_HEIGHT``     Adds ``PALETTE_BIAS`` at index 2
Selection         Lowest error wins, ties to the        The palette wins when its error exceeds the lowest
                  palette                               by no more than ``PALETTE_BIAS``
Added logic       None                                  8 ``PALETTE_BIAS`` flops with hold multiplexers in
                                                        ``fmc_config``, on two existing configuration clock
                                                        leaves (four each), one saturating subtractor per
                                                        lane ahead of the selector's comparators, and the
                                                        index-2 decode and a buffer for each value bit
                                                        beside the input register
Disturbance       None                                  At most 300 instances added or moved, fill and
                                                        antenna diodes not counted (release 1.9: 278)
Timing            Setup +0.015 ns, hold +0.083 ns       Setup +0.037 ns, hold +0.083 ns (release 1.9)
                  (release 1.9)
Scan chains       Eight                                 Eight, with the 8 new flops as one segment in the
                                                        chain that holds ``fmc_config``
================  ====================================  ====================================================

Pins, pin order, outline, SRAM placement, the power grid and the clock tree
are the same in both steppings. The only clock-tree change is the four new
sinks on each of the two configuration leaves. B0's sign-off holds pins, pin
order, outline and clock tree against A0's final database in its ``[frozen]``
table, and ``make check-eco-frozen`` compares the SRAM places and every supply
wire and via. Both steppings use the same constraint files and the same locked
limits, so sections 1 to 4 apply to both. Moving from A0 to B0 therefore takes
B0's views and timing models, and scan patterns made for its longer chain, but
no change to the chip's floorplan, grid or routing to the pins.
