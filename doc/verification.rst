.. ============================================================================
.. verification.rst  Test plan of the encoder's top-level testbench
.. ============================================================================

==========================================
Tamarisk-FMC encoder: verification
==========================================

The encoder is verified at its ports by one self-checking testbench,
``fmc_enc_tb`` (``tb/fmc_enc_tb.sv``), against a Python reference model. The
model and the bench are written from *Tamarisk-FMC encoder: specification* and
*Tamarisk-FMC encoder: interface*, not from the RTL. Every run replays a
stimulus file and compares every code, ``m_axis_tuser`` and ``m_axis_tlast``, in
order, with an expected file. Both files are written by the vector generator
from the model. The bench leaves the design's parameters at their defaults
(``DPCM_STEPS`` = 2), does not reach inside the design and writes no files.

1 Reference model
=================

``model/fmc_model.py`` uses the Python standard library only. Its functions are
importable, and the vector generator uses them directly.

=======================  ===========================================================================
Function                 Behaviour
=======================  ===========================================================================
``encode_block(x)``      Returns ``(code, errors, winner)`` for one block ``x[row][col][colour]``, with
                         the trials in the direct form of specification section 4, errors indexed by
                         trial number and the A0 selection. ``dpcm_steps`` is a parameter (default 2).
``StreamModel``          Takes pixel beats, register writes and resets in transfer order and gives
                         the codes with their flags, following interface sections 3 to 5 and 7.
``code_stream(beats)``   The same for a list of beats, returning ``(code, tuser, tlast)`` tuples.
=======================  ===========================================================================

The self-test encodes hand-worked blocks and compares the winner, the error of
each trial and the code. It is run as ``python3 -m model.fmc_model`` or
``python3 model/fmc_model.py FILE`` and exits with status 1 on any difference,
on an unparsed line or on a file with no examples. The examples, in
``tests/cases/model_examples.txt``, are listed below.

=========  =====================================================================================
Example    What it checks
=========  =====================================================================================
flat       Palette and Haar both exact, so the tie goes to the palette; DPCM errors of all steps
twocol     Black over white: palette exact, Haar V limited to -2, DPCM clamped at 0 and at 255
ramp       Grey ramp in steps of 10: DPCM step 8 wins, with the full DPCM code
columns    Black and white columns: Haar H limited to -2, palette index bits on odd columns
=========  =====================================================================================

``tests/cases/model_examples_bad.txt`` is the same file with one wrong error
value. The self-test must fail on it.

2 Vectors
=========

``model/gen_cases.py`` writes, for each case, ``tests/cases/NAME.stim.hex`` and
``tests/cases/NAME.codes.hex``. It is run from the project root as
``python3 model/gen_cases.py``, its seeds are fixed, and the first line of every
file names the command. The second line of each code file gives the code count
and how often each trial wins. The files are read with ``$readmemh``.

A stimulus record is 104 bits (26 hex digits). Its fields are as follows.

===========  ===================================================================================
Bits         Field
===========  ===================================================================================
103:100      Kind (table below)
99:98        ``s_axis_tuser`` of a beat
97           ``s_axis_tlast`` of a beat
96           The beat closes its frame (last beat of the frame)
95           The beat closes the open frame early (a start of frame inside a frame)
94           Staging pair of the block that the beat completes (column parity)
91:72        Code record number + 1 of the block that the beat completes, or parameter A
71:52        Code count of the frame that the beat closes
47:0         ``s_axis_tdata`` of a beat, or parameter B
===========  ===================================================================================

The record kinds are listed below. Only kinds 0 and 1 are beats; the others
steer the bench.

=====  ===============  ====================================================================
Kind   Name             Action
=====  ===============  ====================================================================
0      Pixel beat       Presented until transferred
1      Register write   Presented until transferred
2      Idle             ``s_axis_tvalid`` low for A cycles
3      Reset            After B cycles, ``rst_n`` low for A cycles; the next beat is presented
                        during the reset
4      Ready mode       ``m_axis_tready`` always high (A = 0) or high with probability B/256
5      Stall            ``m_axis_tready`` low for the next A cycles
6      Gap mode         No gaps (A = 0), or a gap before a beat with probability B[7:0]/256,
                        of 1 to B[15:8] cycles
7      Drain            Wait until the first A code records have been transferred, then B cycles
8      Marker           Start (A = 1) or end (A = 2) of the measured frames of the workload
9      Idle window      No valid input for A ns, timed for the idle power figure
10     Write when held  Present the next record, a write inside an open frame, at the first
                        beat boundary where ``s_axis_tready`` is low, within A beats
15     End              Wait for every expected code, then 64 cycles with nothing more
=====  ===============  ====================================================================

A code record is 136 bits (34 hex digits): bits 135:132 give the kind (0 a code,
1 the boundary of a reset, F the end), bit 131 the staging pair, bit 129
``m_axis_tlast``, bit 128 ``m_axis_tuser`` and bits 127:0 the code. A write when
held may float among the beats of its frame because a geometry write inside a
frame changes nothing before the next frame start.

The image content changes every 32 columns and every block row, so that each
frame mixes every mode. The content types are listed below with the share of
wins of each trial, measured by the model over 384 blocks of each type alone
with four DPCM steps, before ``DPCM_STEPS`` was set to 2 (the per-case table
below is for two steps).

===============  ============================================  ===================================
Content          Pixels                                        Wins
===============  ============================================  ===================================
gradient         Triangle-wave ramps along the line            DPCM4 61%, DPCM2 21%, DPCM8 14%,
                                                               Haar 4%
gradient2d       Ramps along the line and down the frame       DPCM4 65%, DPCM2 22%, DPCM8 12%
fine_noise       Gradient with noise of +-2                    DPCM4 57%, DPCM8 25%, DPCM2 17%,
                                                               Haar 1%
noise            Gradient with noise of +-12                   DPCM8 95%, DPCM16 4%
text             Two colours in a bit pattern                  Palette 100%
flat             One colour (palette and Haar tie)             Palette 100%
extreme          Samples of 0, 1, 254 and 255                  Haar 52%, palette 47%, DPCM16 1%
random           Uniform random samples                        Haar 99%, DPCM16 1%
===============  ============================================  ===================================

The ``selector`` case does not use this content. Its blocks are searched in
the model so that every ordering of the two best trials occurs: for each ordered
pair of trials (a, b), a block on which a wins with a lower error and b is the
runner-up, and for each pair a < b, a block on which a and b share the lowest
error, so that a wins on the tie order. The runner-up is the trial that would
win with the winner left out. The search starts from blocks whose six channels
are each flat, a ramp, faint noise, a step or random, and changes one sample,
one pixel or one channel at a time while the distance to the wanted ranking does
not grow, with a fixed seed. It reaches all 18 rankings of the four trials (12
ordered pairs and 6 ties), which the generator checks again on each block and lists in comment lines
of ``selector.codes.hex``. The generator stops if a block ranks otherwise.

The wins per case, as printed by the generator, are given below.

=============  =====  =======  ====  =====  =====
Case           Codes  Palette  Haar  DPCM2  DPCM4
=============  =====  =======  ====  =====  =====
workload       5760   1785     1328  381    2266
small          238    62       62    16     98
early_close    1892   580      453   94     765
descriptor     266    62       74    3      127
config         1994   608      456   133    797
reset          439    146      97    34     162
random_s1      1981   622      450   121    788
random_s2      2076   649      465   107    855
random_s3      1819   565      406   118    730
selector       74     25       20    17     12
framing        4594   1431     1043  275    1845
=============  =====  =======  ====  =====  =====

``bad_code`` is the ``small`` case with bit 40 of its fourth code inverted. The
bench must report ``BENCH FAIL`` on it. ``output_idle_zero.patch`` is a bad
design for the idle-hold check. Applied with ``patch -p1`` to a copy of the RTL,
it clears the code stream outputs whenever the output register is free and
empty, and the bench must report ``BENCH FAIL`` with ``while m_axis_tvalid was
low`` in every run that sends a code.

3 Testbench
===========

3.1 Stimulus
------------

The clock period is taken from ``+period_ns`` (7.27 ns if absent). ``rst_n`` is
pulled low 1 ps after time 0, so that every flop is cleared before the first
clock edge, and every later reset comes from the stimulus. Every input is driven
at the falling edge of ``clk`` and every port is sampled at the rising edge.
``test_mode``, ``scan_en`` and ``scan_in`` are held at 0.

A beat stays presented until it is transferred. Random gaps on ``s_axis_tvalid``
and random ``m_axis_tready`` come from two xorshift generators seeded by
``+seed`` (default 1), so a run repeats exactly. While ``s_axis_tvalid`` is low
in random gap mode, ``s_axis_tdata``, ``s_axis_tuser`` and ``s_axis_tlast`` carry
random values, and they are held at 0 otherwise. Register writes carry random
values in the data bits that are not index or value, and a random
``s_axis_tuser[0]``.

3.2 Checks
----------

The checks made in every run are listed below.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Check
     - Rule
   * - Every code, ``m_axis_tuser`` and ``m_axis_tlast`` equals the expected record, in order
     - Specification 4, interface 5
   * - No code arrives that is not expected, also during the 64 cycles after the last
     - Interface 5
   * - No code arrives before its block's last beat
     - Interface 9
   * - ``m_axis_tvalid`` stays high and ``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast`` stay unchanged
       while ``m_axis_tready`` is low
     - Interface 1
   * - While ``rst_n`` is low, ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast`` and
       ``scan_out`` are low
     - Interface 7
   * - ``s_axis_tready`` and ``m_axis_tvalid`` stay low for three edges after ``rst_n`` rises, and
       ``s_axis_tready`` is high in the fourth cycle, where the beat presented through the reset is
       transferred
     - Interface 7
   * - The codes of a segment that ends in a reset arrive as a prefix of that segment, and none arrives after
       the reset
     - Interface 7
   * - ``m_axis_tvalid`` rises exactly at edge 14 for a block whose earlier codes were all transferred by edge
       11, with ``m_axis_tready`` high at edges 1 to 14. The vectors hold no such block that the end of the
       frame before delays (interface 9).
     - Interface 9
   * - ``s_axis_tready`` is low only where, at one of the two preceding edges, a staging pair can hold 255 or
       more entries or five or more frames can be outstanding
     - Interface 6
   * - A write when held is presented while ``s_axis_tready`` is low, within its beat limit
     - Interface 2
   * - While ``m_axis_tvalid`` is low, ``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast`` equal the
       last code offered, or 0 after reset
     - Interface 1

The hold check counts a block in its pair from the edge of its last beat until
its code is transferred, and a frame from its start beat until its close and its
last code have been transferred. These are upper bounds of the interface's
counts, which end at the read-out from staging, so the check never fails a
design that follows the rule. A frame is counted for 24 cycles more, which covers
the drain's end of a frame (interface 6). The check cannot show that the input is
held early enough; an overflow shows instead as wrong codes.

3.3 Figures
-----------

The workload run prints the figures below after its checks. A figure that
cannot be computed fails the run.

========================  ================================================================================
Figure                    Definition
========================  ================================================================================
``cycles_per_block``      Edges from the first to the last transferred pixel beat of the back-to-back
                          frames, plus one, over the blocks of those frames
``block_latency_cycles``  Largest edge count from a block's last beat to the rise of ``m_axis_tvalid``
                          among the blocks timed by the latency check, less 3 (interface 9)
``busy_start_ns``         Time of the first transferred pixel beat of the back-to-back frames
``busy_end_ns``           Time of the last transferred pixel beat of those frames
``idle_start_ns``         Start of the idle window, after every code has been transferred
``idle_end_ns``           End of the idle window, at least 2.5 us later, with the clock running,
                          ``s_axis_tvalid`` low, the data inputs at 0 and ``m_axis_tready`` high
========================  ================================================================================

3.4 Failure and end of run
--------------------------

Every failed check prints a line that begins ``BENCH FAIL`` with the edge count
and the time, and the run stops after eight. A missing or malformed vector file,
a missing ``+test``, a case that does not begin with a reset, 20,000 cycles
without a transfer outside an intended wait, and more than 2,000,000 cycles each
stop the run with ``BENCH FAIL``. A run that ends with every expected code
received and no failure prints ``BENCH PASS`` as its last line. ``+trace``
prints every transfer.

4 Runs
======

Each run is named by ``+test=NAME``. The random run takes its case from its seed
(``random_s1`` for ``+seed=1``). The runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 38 32 16

   * - Run
     - Drives
     - Checks in particular
     - Covers
   * - ``workload``
     - ``FRAME_HEIGHT`` = 16 by a write, then three 1920x16 frames back to back with no gaps, stalls of 3,800
       cycles in frame 1 and across the end of frame 2, then a 2.5 us idle window
     - Every code of 24 full-width block rows, the figures of section 3.3, the latency of every idle-drain
       block
     - R1, R3, R6; interface 5, 6, 9
   * - ``small``
     - 16x2 to 128x8 frames back to back, writes between frames and inside open frames, random gaps and
       ``m_axis_tready``, two frames with ``s_axis_tlast`` at random beats
     - 24 16x2 frames back to back with the input never held, blocks assembled by beat count alone
     - R3; interface 3, 4
   * - ``early_close``
     - A 1920x1080 frame cut after 241 codes, then 1920x2 and 16x2 frames, again with a stall; zero-code
       frames; cuts in line 0, in line 1, at a row end and on a row's last beat but one; beats outside frames;
       a mode change to 1280x720 written inside a 1920x1080 frame
     - Flags of the next frame's codes, no ``m_axis_tlast`` on a cut row, zero-code frames, dropped beats
     - C1, R3; interface 4, 5, 8
   * - ``descriptor``
     - Fourteen 16x2 frames during a 3,800-cycle stall; thirty frames of repeated early starts (zero-code, cut
       and whole) during a second stall; forty more with random traffic
     - The input held on the frame limit, flags after the stalls
     - C2; interface 6, 8
   * - ``config``
     - Last write wins; writes with other bits and ``tuser[0]`` set; illegal widths, heights and indices 2, 3,
       0x10, 0x40, 0x80, 0x81, 0xFF; writes in line 0, in line 1 mid-block and on a frame's last beat but one;
       writes while older codes are queued; a 1920x16 frame under an 8,000-cycle stall with a width write
       presented while the input is held
     - Illegal values and indices ignored, a write inside a frame applies to the next frame, the held write
       waits and takes effect
     - C5; interface 2, 3, 8
   * - ``reset``
     - Twelve resets of 3 or 4 cycles: mid-frame, mid-drain with codes queued, half a cycle after a width
       write, with a write presented through the reset, and six from random traffic after a random delay
     - Outputs in reset, ``s_axis_tready`` in the fourth cycle, dropped codes, reset values of both geometry
       registers, no frame open after a reset
     - Interface 7, 8
   * - ``random`` (three seeds)
     - Random geometries, legal and illegal writes, cut and whole frames, stray beats, idles, stalls up to
       3,800 cycles, gaps and resets
     - Everything above in random combinations
     - R1, R3
   * - ``selector``
     - A frame of the 18 searched blocks, each twice in a row so that both lanes judge it, then the
       same blocks with the lanes swapped, random gaps and a random code stream
     - Every ordered pair of winner and runner-up, and every tie, in both lanes
     - Specification 4.5, 4.6
   * - ``framing``
     - Complete 16x32, 16x34 and 16x2046 frames, each followed by 16 beats with no frame open; at widths 16
       and 64, back-to-back frames cut by a start beat in place of beats 1 to 4 of line 0, of every beat of
       the last block of line 0 and of line 1, and of beats 0 to 3 of line 2, each followed by a complete
       frame; 1920x4 frames cut in place of beats 512 to 519 of line 1, followed by 64x4 frames
     - Frame close at every height bit up to 1023 block rows, dropped beats after a tall frame, no stale
       line-buffer word after a cut against reads in flight in either bank and either SRAM of a bank
     - Interface 3, 4, 8

The bench's plus-arguments for the sign-off configuration are ``+test=workload``,
``+test=small``, ``+test=early_close``, ``+test=descriptor``, ``+test=config``,
``+test=reset``, ``+test=random +seed=1``, ``+test=random +seed=2``,
``+test=random +seed=3``, ``+test=selector`` and ``+test=framing``. The
sign-off adds ``+period_ns`` last. The bench takes its vectors from
``tests/cases`` relative to the project root. The eleven runs together simulate
about 219,000 cycles.

4.1 Stepping B0
---------------

B0 is verified by the same bench and model with ``eco/b0_model_bench.patch``
applied. ``make b0-src`` copies ``rtl/``, ``tb/`` and ``model/`` to
``build/fmc_enc_b0/src`` and applies every patch in ``eco/`` in name order, the
RTL patch of ECO-1 included, and fails on any reject. A0's files stay as they
are. The sign-off configuration ``signoff/fmc_enc_b0.toml`` reads the patched
copy through ``eco/design_b0.json``, and ``make b0-function`` runs its lock,
design and bench checks.

The patched model selects by specification section 4.6 and applies each
``PALETTE_BIAS`` write by its boundary (interface, section 3). A block keeps its
trial errors, so a write transferred after the block's last beat can still
change its code. Where the generator knows the transfer edge of every beat (no
gaps, the code stream always ready, no stall, counted from the last reset), it
gives the edges to the model. Elsewhere a ``PALETTE_BIAS`` write follows 16 idle
cycles, so that no earlier block is within its reach.

``make b0-src`` makes B0's sources from copies of A0's with the patches in
``eco/``, applied with no fuzz. ``make b0-src-selftest`` applies each case of
``tests/cases/b0_patch`` to the copies first and must fail on each, since no
patch then applies: a changed first line of context in the model, a changed
inner line, and the testbench with an earlier wording of the comment above
``FRAME_RETIRE_SLACK``. CI runs both.

``make b0-model`` runs the model on the hand-worked selections of
``tests/cases/b0/selection_examples.txt`` (each side of the rule at several
values, the gap taken to the lowest error, ties at 0) and must fail on
``selection_examples_bad.txt``, which has one wrong winner. ``make b0-vectors``
runs the patched generator. It must write A0's cases unchanged and B0's cases
equal to those in ``tests/cases/b0``, and it stops if a case that B0 reuses
holds a ``PALETTE_BIAS`` write.

The patch adds the stimulus and code fields below to the bench.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Meaning
   * - Write record, bits 91:72 and 71:52
     - Timed write: code record number + 1 of a reference block, and the planned number of edges from
       that block's last beat to the write. The bench fails the run if the write is transferred at any
       other edge.
   * - Code record, bit 130
     - The block lies near a timed ``PALETTE_BIAS`` write. The bench prints a ``BIAS`` line with the
       block's place relative to the write (C-7, C-6, C+2 and so on), the value that applies and the
       mode received and expected.
   * - Code record kinds 2 and 3
     - A block within reach of the run's write when held, with its code at the old value (kind 2) and
       at the new value (kind 3). The bench takes kind 3 when the write was transferred at or before
       the block's last beat + 6, else kind 2.
   * - ``+cases=b0``
     - Vectors from ``tests/cases/b0`` instead of ``tests/cases``

The B0 runs are listed below. The runs at 0 use A0's vectors unchanged.

.. list-table::
   :header-rows: 1
   :widths: 16 10 44 30

   * - Run
     - Bias
     - Drives
     - Passes when
   * - ``workload``
     - 0
     - A0's workload, with its busy and idle windows for the power figures
     - Every code equals A0's, figures as in section 3.3
   * - ``random`` (three seeds)
     - 0
     - A0's random runs
     - Every code equals A0's
   * - ``selector``
     - 0
     - A0's selector run, equal errors included
     - Every code equals A0's
   * - ``framing``
     - 0
     - A0's framing run, for the framing logic that the other B0 runs leave out (frames over 16 block
       rows)
     - Every code equals A0's
   * - ``bias_max``
     - 255
     - 255 after reset, then 1, 128, 254 and 255, each on 21 searched blocks whose palette error lies 1,
       2, 128, 129, 254, 255 and 256 above the lowest, for each other trial as A0's winner; ignored
       writes (bits 15:8 set, indices 3, 0x42, 0x82); random traffic at 255 with writes of 1 and 254
       between frames
     - Every code equals the model's
   * - ``boundary``
     - 0 and 255, 17 and 130
     - Writes in line 1 with back-to-back beats, 6, 5 and 4 beats after a block's last beat, so that
       the block lies at C-7, C-6 and C-5, in each lane and in both directions; blocks whose palette
       error lies between the two values above the lowest; a write right after a last beat, and two
       writes in reach of one block
     - Every code equals the model's and every write is transferred at its planned edge
   * - ``stall_write``
     - 0 and 255
     - A 1920x16 frame of such blocks under an 8,000-cycle stall of the code stream, with a write of 255
       presented when staging is full and the input held
     - Every code equals the record chosen by the write's transfer edge, and codes are checked on both
       sides of its boundary
   * - ``reset``
     - 255, then 0
     - Resets in mid-traffic at 255, a write of 200 in the first cycle after a reset, a write of 255
       just before a reset, and the same from random traffic
     - Every code equals the model's (bias 0 after every reset)

The results of the bench check (``signoff run signoff/fmc_enc_b0.toml --only
lock,design,bench``) on the two RTL copies are given below. On A0's RTL the
copy was made with ``eco/b0_model_bench.patch`` alone and read through a copy of
``eco/design_b0.json`` that points at it.

====  ========  ===============  ==============================================================
RTL   Passed    Their cycles     Failed runs
====  ========  ===============  ==============================================================
A0    6 of 10   162,012          ``bias_max``, ``boundary``, ``stall_write`` and ``reset``, each at
                                 its first block on which the bias decides: a palette code
                                 expected, A0's code received
B0    10 of 10  208,384          None
====  ========  ===============  ==============================================================

A0 fails because it ignores index 2, as it must. With B0's RTL the bench check
took 7 s with its build and the runs 0.64 s of simulation, against the 40 s of
``eco/design_b0.json``.

``tests/cases/faults/b0_boundary_old_value.patch`` gives the block at C-6 of a
write its code at the old value, and ``boundary`` must fail on it.
``output_idle_zero.patch`` is applied to ``rtl/`` and the copy is remade with
``make b0-src``. Both were caught on B0's RTL (``signoff run
signoff/fmc_enc_b0.toml --only faults``).

5 Not covered
=============

The bench does not cover the following.

- In B0, A0's runs ``small``, ``early_close``, ``descriptor``, ``config`` and
  ``reset``. ``config`` writes 0x55 to index 2, so its A0 codes do not hold
  for B0.
- ``DPCM_STEPS`` other than 2. The model takes the setting as a parameter, but
  no vectors are generated for other values.
- Scan shift and capture, ``test_mode`` and the reset synchronizer bypass.
  These run outside the bench, in the scan shift simulation of the final
  netlist (``make check-scan-shift``), which shifts through every chain with a
  few capture cycles between.
- Unknown values. Verilator simulates two states. The four-state run after
  reset (``make check-four-state``, Icarus) covers the control outputs only.
- When in its cycle a reset of the encoder alone clears the stream outputs.
  The bench's zero-delay simulation changes them at once, so only the
  sign-off's timing of the fall of ``rst_n`` holds it (specification, section
  10). The copy of A0's sign-off configuration in ``tests/cases/reset_assertion``
  lets ``rst_n`` fall 2.0 ns after the edge, and its timing must fail.
- Reads of a memory word before it is written after reset. No assertion
  checks it; the ``reset`` run's codes after a reset in mid-traffic are the
  only evidence, and the reset's false path to the SRAM inputs rests on it.
- Frames taller than 16 lines at full width, and any frame of more than 4,000
  beats in the random runs, are only run cut early. Complete frames up to 2,046
  lines are run at width 16 only.
- The exact edge at which ``s_axis_tready`` falls under backpressure. Only the
  absence of holds without cause and the absence of lost codes are checked.
- Reset lengths above 6 cycles.

6 Known survivors
=================

The last mutation run on the design with two DPCM steps (``signoff run
--only mutants``, default draw) caught at least the bars' share and left the two
survivors below. The full sign-off run of r12 drew the same two and a third,
also below. Each changes no value that reaches a port, for the reason
given, so no test can show it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Reason
   * - ``fmc_input.sv``, ``!frame_start`` stuck at 1 in ``push`` of the south bank
     - The mutant writes a word of a read in flight into the prefetch FIFO at the frame start. The same edge
       clears the FIFO's count and pointers, so the word is left in a slot that the next push overwrites
       before any pop reads it (a pop needs a count above 0, an assertion in ``fmc_input`` that holds in
       every run). The ``framing`` run cuts frames in every cycle of a south-bank read and passes with
       this mutant.
   * - ``fmc_haar_trial.sv``, bit 1 of ``value`` stuck at 1 in the clamp test ``value > 255``
     - Setting bit 1 raises a value by at most 2. Every value from 0 to 255 with bit 1 clear is at most 253,
       so it stays at most 255, and every value above 255 stays above it. The compare never changes.
   * - ``fmc_line_buffer.sv``, ``macro_write[0]`` stuck at 0 in ``macro_read``
     - The mutant flags a write of the low macro of the north bank as a read. The flag reaches the input
       only as ``bank_read_valid``, which pushes a word only together with ``pending[1]``, and that is set
       two edges earlier by a read of the same bank, at the edge of the write. A bank is never read and
       written at one edge (an assertion in ``fmc_input`` that holds in every run), so no push follows.

The sign-off's equivalence proof does not settle these mutants within its time
limit, so they count as survivors.
