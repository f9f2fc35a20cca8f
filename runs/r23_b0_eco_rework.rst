.. ============================================================================
.. r23_b0_eco_rework.rst  Trials t26 to t31: stepping B0's ECO cells and places
.. ============================================================================

=====================================================
Trials t26 to t31: the places and cells of ECO-1
=====================================================

Start
-----
Release 1.4's B0 (commit 4a3e981) missed setup by 0.616 ns at 30 endpoints,
with 288 of the 300 ECO cells spent (``runs/r22_release14.rst``). Its worst
path (``rel14/b0_worst_setup.txt``) starts at ``u_config.palette_bias[3]_reg``,
whose Q carried 84 fF (0.60 ns from clock to Q). Reading that net on the
database showed why: each bias flop's Q also fed its hold multiplexer's
nand2, which the ECO script had pulled with the index decode toward the
input register, about 200 um away. Reading the palette error registers'
nets of the ECO stage's database (trial t27 below) showed a second misplace:
the inverters that the ECO copies for the palette error's accumulator
(``eco_split_*``) stood at the configuration leaves with the new flops, about
300 um from lane 0's registers, on the registers' Q nets (123 fF, 0.91 ns from
clock to Q on t27's worst path after the ECO stage).

Every trial ran ``make b0-gds B0_START=`` release 1.4's A0 ``6_final.odb``
(the same database as release 1.3's and release 1.5's A0) in a clean clone,
with 4 threads. Slacks are the flow's own: the ECO stage's report after its
routing and extraction, and each closing round's extracted figure.

Trials
------

=====  ============================================================  =========  =========  ===========  ======
Trial  Change (each on the one before, unless named)                 ECO stage  Closing    ECO cells    Kept
=====  ============================================================  =========  =========  ===========  ======
t26    Hold multiplexer cells beside their flop; unit mapped with    -0.890     stopped    290          no
       Yosys's Han-Carlson carry tree (98 cells, against 87)
t27    The hold multiplexer as one mux2 a bit (16 cells fewer)       -0.773     -0.181,    260, 286,    no
                                                                                -0.196,    290, 291
                                                                                -0.173
t28    The copied inverters at the register that drives them         -0.665     -0.164,    259, 282,    yes:
                                                                                -0.167,    287, 289     commit
                                                                                -0.141                  e207724
t29    One unit after the lane multiplexer in place of one a lane    -1.584     -0.484,    166, 204,    no
       (from t27's script, with t28's change moot)                              -0.443     208
                                                                                (stopped)
t30    t29, the unit without nand3b_1 (134 cells), and repeaters     -0.839     failed     194          no
       for the multiplexers' select pins
t31    t29 with the unit without nand3b_1                            -1.477     -0.413,    184, 218,    no
                                                                                -0.383     221
                                                                                (stopped)
=====  ============================================================  =========  =========  ===========  ======

- t26: in the three-cell form, the hold multiplexer's inverter of the value
  bit then drove a long wire to the flop: seven more nets over the ECO's slew
  limit and seven more repeaters (11 against 4). Stopped after its ECO stage
  for t27.
- t27 and t28: the mux2 form takes the value bit from the input register's
  own net, on which A0 leaves 2.47 ns or more of setup slack (read on
  release 1.4's A0 database). ``eco.tcl`` stops on a cone of another form;
  that guard has not been seen to fail, since no bad cone was given to it.
  t28's ECO stage and closing rounds are those of the first B0 run of
  release 1.5 (commit e207724, 8 threads) figure for figure, whose sign-off
  then failed electrical: the wire from the input register's own net to the
  mux2 put ``u_input.input_data[6]_reg``'s Q at 308.2 fF against 300 fF
  (``runs/r24_release15.rst``). The setup slack of A0's input register was
  read; its capacitance was not. After t28's closing stage the worst path
  from each group of start registers is: bias flops -0.141 ns, lane 0's
  palette error registers -0.090 ns, lane 1's +0.104 ns, lane 1's valid
  register +0.216 ns, the Haar error registers +0.780 ns
  (``t28/start_groups.txt``, ``t28/5_3_close.rpt``, ``t28/eco.rpt``).
- t29: ``flow/eco_mux.py`` (in ``t29/eco_after_mux.patch``) simulates A0's
  netlist on 64 random words and finds, for each of the 14 bits, the net that
  carries the selector's multiplexed palette error (13 of them carry its
  complement), and checks that no lane bit reaches a select register around
  them; its self-test stops on a netlist with such a path and on one without
  a multiplexer for a bit. One unit (polarity per net, 120 cells) then stands
  between the multiplexer and the comparators: the bias path no longer
  crosses the multiplexer and meets timing (+0.344 ns after two closing
  rounds), and the ECO needs about 90 cells fewer. But the lane-1 valid
  register's path to the packer now crosses the unit too: A0 reaches the
  multiplexers' select pins through a tree of drive-2 buffers, and after two
  closing rounds, which sized that tree up, it still missed by 0.443 ns
  (``t29/start_groups.txt``).
- t30: ten select repeaters (one buf_8 at the valid register, buf_4 groups of
  at most eight pins within 50 um) brought the select to the multiplexers
  later on placement estimates than A0's tree did after t29's closing
  (3.56 ns against 3.11 ns), and the stage then stopped: the script named a
  net and an instance both ``eco_select_root``, so the SPEF's internal nodes
  (``eco_select_root:20``) read as pins (STA-1652), which the flow takes for
  an error.
- t31: t29's unit without nand3b_1 (a drive-1 cell that drove six loads at
  the unit's outputs, 0.42 to 0.61 ns in t29) has 134 cells. After two
  closing rounds t31 stood at -0.383 ns against t29's -0.443 ns; it was
  stopped there to free the cores for the release run.

What was kept
-------------
Commit e207724 takes t28: the hold multiplexers as one mux2 each beside
their flop, the copied inverters at their registers and the Han-Carlson
unit. The ECO then has 259 cells before the closing stage (t25: 258) and 289
after it (t25: 296), and setup improves from -0.616 ns to -0.141 ns. Commit
77a2ba9 adds a buf_2 for each value bit beside the input register (8 cells),
after the capacitance miss above; no trial ran it before release 1.5's
second B0 run.
The unit after the multiplexer is not kept: its open path is the valid
register's, which A0 leaves with a slow select tree; it stands as the next
step, with the select tree rebuilt from the valid register for the 28
palette select pins.
