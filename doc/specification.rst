.. ============================================================================
.. specification.rst  Specification of the Tamarisk-FMC encoder
.. ============================================================================

================================================
Tamarisk-FMC encoder: specification
================================================

1 Design
========

The Tamarisk-FMC encoder ``fmc_enc`` is the frame-memory compressor of the
overdrive path of a 1080p120 monitor timing controller. It compresses every
8x2 block of RGB888 pixels (384 bits) into one 128-bit code, so the overdrive
frame memory holds a frame at one third of its size. Because every block gives
exactly one code, the frame-memory address of any block is computed, not
stored.

Pixels arrive two per clock at 137.5 MHz. The first line of each block row is
held in a line buffer. While the second line arrives, each beat is joined with
the matching word of the first line and handed, as two columns of the block, to
one of two encoder lanes: lane 0 takes the even blocks of a row and lane 1 the
odd blocks. Each lane tries every coding mode on its block in parallel, a shared
selector picks the trial with the lowest reconstruction error, the lane packs
that trial's code, and the code is written to a staging memory. The staging
memory drains to the frame-memory controller in raster block order.

The block is one level, placed and routed flat in IHP SG13G2 with eight kit
SRAMs. Stepping A0 is built from the RTL. Stepping B0 is A0 with ECO-1
(section 11), made on the routed A0 database. The ports, registers and stream
rules are in *Tamarisk-FMC encoder: interface*.

The RTL of stepping A0 is frozen, and the outline is fixed with it (section 8).
A later change to the RTL needs a reason from a report, a review or a failing
test, and B0's change is the ECO-1 patch.

1.1 Main figures
----------------

The main figures of the design are given below.

================================  =====================================  =========================
Figure                            Value                                  Derivation
================================  =====================================  =========================
Clock                             137.5 MHz (7.27 ns)                    Section 10
Pixel rate                        2 pixels a cycle, 275 Mpixel/s         1080p120 needs 249 Mpixel/s
Blocks                            one every 8 cycles on average          16 pixels at 2 a cycle
Compression                       384 to 128 bits (3:1)                  Section 4.7
Latency, last beat to staging     11 cycles (limit 12)                   Section 5
Trials a lane                     ``DPCM_STEPS`` + 2 (4 at 2 steps)      Section 4
Size, synthesized at 2 steps      40,937 standard cells and 8 SRAMs      Section 1.2
================================  =====================================  =========================

The area parameter ``DPCM_STEPS`` (2 to 6) sets the number of DPCM quantizer
steps tried in parallel in each lane. It changes the image quality and the
area, never the throughput or latency. It is set to 2, the smallest setting,
and the size that follows from it is given in section 1.2.

1.2 Size
--------

The planned size is the measured size of the full design. At ``DPCM_STEPS`` = 2
the flow's synthesis gives 40,937 standard cells and the eight SRAMs, the
``synth_cells`` figure of release 1.7's A0 sign-off. The requirements'
estimate of about 31,000 instances (27,000 to 35,000 over the accepted
settings) is not reached by any setting and is replaced by these figures.
Cells are counted as the flow's synthesis report counts them: every mapped
cell, including the inverters that ABC inserts, the clock gates and the two
tie cells, with the SRAMs counted apart. ABC inserts no buffers.

The tables below are run s1's (``make -j3 size``, flat synthesis by the
flow), made on the RTL of run r14, which registered the winner in the selector
and gave 536 cells fewer at 2 steps. A step adds 6,714 cells on average over
both lanes, about 3,360 a lane.

==========  ==============  =====  =====
DPCM_STEPS  Standard cells  Added  Flops
==========  ==============  =====  =====
2                   40,401         5,886
3                   47,421  7,020  6,443
4                   53,991  6,570  7,000
5                   60,961  6,970  7,557
6                   67,255  6,294  8,114
==========  ==============  =====  =====

The flat netlist keeps no unit boundaries, so the cells of each unit come from
a second synthesis by the same script with the units kept as modules
(``read_slang --keep-hierarchy``, run s1). Its total is 44,604 cells, 4,203
(10.4%) above the flat count. The flat run shares the registers and logic that
the trials of a lane have in common, such as the start pixels, and removes
constant bits across unit boundaries. The hierarchical run keeps them in each
module, with 150 more flops (144 of them in the DPCM trials), and its gating
pass groups enables within each module, which gives 123 clock gates against
93. The units at 2 steps are given below, each summed over its instances.

===========================  =========  ======  =====  ===========  =====
Unit                         Instances   Cells  Flops  Clock gates  SRAMs
===========================  =========  ======  =====  ===========  =====
``fmc_enc``                          1       1      0            0      0
``fmc_input``                        1   3,687    811           15      0
``fmc_config``                       1     106     22            0      0
``fmc_line_buffer``                  1     512    200            4      0
``fmc_lane``                         2   4,508  1,102           12      0
``fmc_dpcm_trial`` (S = 2)           2   5,984    700           22      0
``fmc_dpcm_trial`` (S = 4)           2   6,870    700           22      0
``fmc_haar_trial``                   2   9,531    940           16      0
``fmc_palette_trial``                2   9,226    440           12      0
``fmc_lane_packer``                  2   1,618    252            2      0
``fmc_selector``                     1     656      4            0      0
``fmc_staging``                      1   1,199    601           11      0
``fmc_output``                       1     670    262            2      0
``fmc_sram_256x48``                  4      12      0            0      4
``fmc_sram_256x64``                  4      12      0            0      4
``fmc_clock_gate``                   5       5      0            5      0
``fmc_reset_sync``                   1       7      2            0      0
Total, hierarchical                     44,604  6,036          123      8
Total, flat                             40,401  5,886           93      8
===========================  =========  ======  =====  ===========  =====

The Haar and palette trials of both lanes are 42% of the hierarchical total and
the DPCM trials 29%. One DPCM trial is 2,964 to 3,555 cells, depending on its
quantizer step (mean of the two lanes, hierarchical runs at 2 to 6 steps, run
s1). Each SRAM wrapper holds its SRAM, an inverter and a tie pair.

Placed and routed at 2 steps, the block of run r14 holds 183,151 instances
(counted by run s1 on its final database): 53,960 standard cells, 211 antenna
diodes, 128,972 fill cells and the eight SRAMs, with no tap cells. Against the
synthesized netlist, the standard cells add 2,581 cloned clock gates, 820
clock-tree buffers, 6,999 repair and fanout buffers, 1,555 hold delay cells,
1,461 tie cells and 143 logic cells from resizing and repair.

2 Units
=======

The RTL has one module a file. SRAMs, clock gates and the reset synchronizer
stand behind wrappers. The units are listed below.

=======================  ==================================================================================
Module                   Function
=======================  ==================================================================================
``fmc_enc``              Top level
``fmc_input``            Stream handshake, framing, register writes, line-buffer write and prefetch,
                         dispatch of column pairs to the lanes, backpressure, frame descriptor queue
``fmc_config``           Shadow geometry registers (``PALETTE_BIAS`` in B0)
``fmc_line_buffer``      Four 256x48 SRAMs in a north and a south bank, capture flops at their outputs
``fmc_lane`` (two)       Block buffer, ``DPCM_STEPS`` DPCM trials, the Haar trial, the palette trial, packer
``fmc_dpcm_trial``       One quantizer step: six channel recurrences, codes, code hold register and error
``fmc_haar_trial``       2x2 and horizontal Haar transform, fixed bit allocation, inverse and error
``fmc_palette_trial``    Two colours from the block, one index bit a pixel, error
``fmc_lane_packer``      Select registers by code slice, the winning trial's 128-bit code
``fmc_selector``         Shared by both lanes: the lowest error wins
``fmc_staging``          Four 256x64 SRAMs as two pairs, write priority, drain order
``fmc_output``           Code stream output register, skid register and flags
``fmc_sram_256x48``      Wrapper of RM_IHPSG13_1P_256x48_c2_bm_bist
``fmc_sram_256x64``      Wrapper of RM_IHPSG13_1P_256x64_c2_bm_bist
``fmc_clock_gate``       Wrapper of sg13g2_slgcp_1
``fmc_reset_sync``       Two-stage reset synchronizer with ``test_mode`` bypass
=======================  ==================================================================================

3 Block assembly
================

Lines 2r and 2r+1 of a frame form block row r. Block c of the row holds pixels
8c to 8c+7 of both lines. The sample ``x[row][col][colour]`` is the colour
(0 red, 1 green, 2 blue) of the pixel in line 2r+row, column 8c+col. Pixel beat
k of a line holds columns 2k (bits 23:0) and 2k+1 (bits 47:24), so beat k
belongs to block k/4 and carries its column pair k mod 4.

During line 2r each beat is written to the line buffer. Even blocks go to the
north bank (L0 and L1) and odd blocks to the south bank (L2 and L3). In each bank
the words of a line are written at consecutive addresses, beat k at address
(k/8)*4 + k mod 4; addresses 0 to 255 lie in the first SRAM of the bank and 256
to 511 in the second. A 1920-pixel line uses 480 of the 512 words of each bank.

During line 2r+1 the word of beat k is read back ahead of the beat (prefetch), so
that beat k and its word form the column pair (columns 2k and 2k+1, both rows)
that goes to lane (k/4) mod 2. The north bank's prefetch starts in the last block
of line 2r, which is always odd and so written to the south bank; the south bank's
starts with line 2r+1. No bank is therefore written and read in one cycle.

4 Encoding
==========

Every trial codes the whole block and reports its error, the sum of absolute
differences between the 48 samples and their reconstruction (14 bits, at most
12,240). Integer division in this section rounds towards minus infinity (an
arithmetic shift), and ``clamp(v)`` limits v to 0..255.

4.1 Channels
------------

The DPCM trial works on six channels, channel ``ch = 3*row + colour``: red,
green and blue of row 0, then of row 1. Each channel is the eight samples of its
row and colour, from column 0 to column 7.

4.2 DPCM trial
--------------

Trial i (0 to ``DPCM_STEPS`` - 1) uses the step S = 2^(i+1). The step table for
the largest setting is given below; a smaller setting uses its first rows.

==========  ====  ==============================  ==============================
Step index  S     Levels (codes 0, 1, 2, 3)        Thresholds on the residual
==========  ====  ==============================  ==============================
0           2     -3, -1, +1, +3                  -2, 0, +2
1           4     -6, -2, +2, +6                  -4, 0, +4
2           8     -12, -4, +4, +12                -8, 0, +8
3           16    -24, -8, +8, +24                -16, 0, +16
4           32    -48, -16, +16, +48              -32, 0, +32
5           64    -96, -32, +32, +96              -64, 0, +64
==========  ====  ==============================  ==============================

Each channel is coded on its own. Column 0 is the start sample:

- start code ``s = x[0] / 4`` (6 bits), reconstruction ``r[0] = 4*s + 2``.

Columns 1 to 7 are coded in order against the reconstruction of the column before:

- residual ``d = x[j] - r[j-1]``;
- code ``q = 3`` if ``d >= S``, ``q = 2`` if ``0 <= d < S``, ``q = 1`` if ``-S <= d < 0``,
  otherwise ``q = 0``;
- level ``L(q) = (2q - 3) * S / 2``;
- reconstruction ``r[j] = clamp(r[j-1] + L(q))``.

The reference model computes each step in exactly this order (the direct form).
The RTL may compute the four clamped candidates ``clamp(r[j-1] + L(q))`` and the
three comparisons of ``x[j]`` with ``r[j-1] + threshold`` in parallel and then
select, which gives the same codes and reconstruction in every case.

The error is the sum of ``|x[j] - r[j]|`` over all six channels and eight
columns, the start samples included.

4.3 Haar trial
--------------

Each colour is transformed on its own. For column pair p (0 to 3) let
a = x[0][2p], b = x[0][2p+1], c = x[1][2p] and d = x[1][2p+1]. The 2x2 step gives

- ``S[p] = a + b + c + d``
- ``H[p] = (a + c) - (b + d)`` (horizontal detail)
- ``V[p] = (a + b) - (c + d)`` (vertical detail)
- ``D[p] = (a + d) - (b + c)`` (diagonal detail, not coded)

and two horizontal levels on the sums give

- ``A0 = S[0] + S[1]``, ``E0 = S[0] - S[1]``, ``A1 = S[2] + S[3]``, ``E1 = S[2] - S[3]``
- ``T = A0 + A1``, ``F = A0 - A1``.

Each coded coefficient is quantized with its shift Q and field width N by
``code = (coef + 2^(Q-1)) / 2^Q`` limited to the field's range, and
reconstructed as ``code * 2^Q``. The allocation is the same for each colour.

===========  ====  =====  ========  ====================  ==============
Coefficient  Bits  Shift  Signed    Code range            Count
===========  ====  =====  ========  ====================  ==============
T            8     4      no        0 to 255              1
F            7     5      yes       -64 to 63             1
E0, E1       5     6      yes       -16 to 15             2
H[0..3]      2     7      yes       -2 to 1               4
V[0..3]      2     7      yes       -2 to 1               4
D[0..3]      0     -      -         not coded             4
===========  ====  =====  ========  ====================  ==============

This is 41 bits a colour and 123 bits a block. The inverse uses the
reconstructed coefficients (written with a prime) and D' = 0:

- ``A0' = (T' + F') / 2``, ``A1' = (T' - F') / 2``
- ``S'[0] = (A0' + E0') / 2``, ``S'[1] = (A0' - E0') / 2``, ``S'[2] = (A1' + E1') / 2``, ``S'[3] = (A1' - E1') / 2``
- ``a' = clamp((S' + H' + V') / 4)``, ``b' = clamp((S' - H' + V') / 4)``,
  ``c' = clamp((S' + H' - V') / 4)``, ``d' = clamp((S' - H' - V') / 4)`` for each pair.

The error is the sum of ``|x - x'|`` over the 48 samples.

4.4 Palette trial
-----------------

The sixteen pixels are taken in the order row 0 columns 0 to 7, then row 1
columns 0 to 7. The key of a pixel is ``red + 2*green + blue``. Colour 0 is the
first pixel in that order with the smallest key, and colour 1 the first with the
largest key. For each pixel the distance to a colour is the sum of the absolute
differences of its three samples. The pixel's index bit is 1 if its distance to
colour 1 is smaller than its distance to colour 0, else 0, and its error is the
smaller distance. The trial's error is the sum over the sixteen pixels.

4.5 Trial order
---------------

The trials are numbered in their order of preference on equal error:

=====  ===================================
Trial  Mode
=====  ===================================
0      Palette
1      Haar
2+i    DPCM, step index i
=====  ===================================

4.6 Selection
-------------

In stepping A0 the winner is the trial with the lowest error, and on equal error
the one with the lowest trial number.

In stepping B0 the selector first finds the A0 winner and its error ``e_min``.
If the palette's error is no larger than ``e_min + PALETTE_BIAS``, the palette
wins; otherwise the A0 winner stands. With ``PALETTE_BIAS`` at 0 this is A0's rule.

4.7 Code formats
----------------

Every code is 128 bits. Bits 127:126 give the mode, and unused bits are 0.

=======  ===========  =========================================================================
Mode     Bits 127:126 Content
=======  ===========  =========================================================================
DPCM     00           Bits 125:123 step index; bits 122:3 six channel fields of 20 bits, channel
                      0 highest; bits 2:0 zero
Haar     01           Bits 125:3 three colour fields of 41 bits, red highest; bits 2:0 zero
Palette  10           Bits 125:102 colour 0, bits 101:78 colour 1 (each red in its top byte),
                      bits 77:62 index bits (first pixel in bit 77), bits 61:0 zero
=======  ===========  =========================================================================

A DPCM channel field holds, from its top bit down, the 6-bit start code and the
2-bit codes of columns 1 to 7. A Haar colour field holds, from its top bit down,
T, F, E0, E1, H[0] to H[3] and V[0] to V[3], signed fields in two's complement.
Code 11 in bits 127:126 is never produced.

5 Pipeline and latency
======================

The edge that transfers a block's last beat is edge T. The table gives the place
of the block at each edge up to the staging write.

=======  ======================================================  ===========================
Edge     Stage                                                   Place
=======  ======================================================  ===========================
T        Input register holds the beat; its line-0 word is ready  West channel
T+1      Lane block buffer holds columns 6 and 7                 Lane
T+6      DPCM recurrences hold column 7                          Lane
T+7      All trial errors registered at the selector inputs;     Lane to corridor
         DPCM codes copied to their hold registers
T+8      One-hot winner registered in every packer slice         Lane, east end
T+9      Lane packer holds the 128-bit code                      Lane, east end
T+10     Pair write register                                     Beside the staging pair
T+11     SRAM write edge                                         Staging
=======  ======================================================  ===========================

The latency to the staging write is 11 cycles, one under the limit of 12, and it
is the same for every block. A lane takes one column a cycle and receives two, so
with back-to-back beats a block's columns 0 to 7 pass its DPCM recurrences at
edges T-1 to T+6. Blocks alternate between the lanes, so each lane works in every
cycle of a second line and idles through a first line: one block every 8 cycles
on average.

A lane's next block arrives at T+5 to T+8. Its column pair 0 enters the block
buffer at T+6 and its column 0 passes the recurrences at T+7. Each DPCM trial
therefore copies its 120-bit code into a hold register at T+7, and the packer
reads the copies. The Haar and palette trials have the whole block from T+1 and
finish every read of the block buffer by the cycle that ends at T+6; a later
stage that needs original samples carries them in its own registers.

The selector's result is not registered. In the cycle in which a lane's
``errors_valid`` is high, the selector compares that lane's errors and delivers
the winner as one bit a trial (one-hot), and the lane's packer loads it into
its select registers at T+8. Each packer keeps one select register for every
32-bit slice of the code, so that each select flop drives at most 32
multiplexer bits and is placed beside them. Slice 0 lies below the palette code
and has no palette bit. The registers of ``u_lane0.u_packer`` and
``u_lane1.u_packer`` are listed below. Bit n of a register selects trial n.

=========================  =========  ========================  ================
Register                   Code bits  Trials                    Flops at 2 steps
=========================  =========  ========================  ================
``gen_slice[3].select``    127:96     0 to ``DPCM_STEPS`` + 1   4
``gen_slice[2].select``    95:64      0 to ``DPCM_STEPS`` + 1   4
``gen_slice[1].select``    63:32      0 to ``DPCM_STEPS`` + 1   4
``gen_slice[0].select``    31:0       1 to ``DPCM_STEPS`` + 1   3
=========================  =========  ========================  ================

The copies hold equal values, and synthesis would merge them into one register.
A keep attribute on each register's process prevents this. The selector keeps
only the per-lane ``winner_valid`` flag, registered at T+8, which loads the
packer's code at T+9.

From the staging write to the code stream, the drain issues the SRAM read at the
next edge, the read data is captured beside the SRAM one edge later, and the
output register loads one edge after that. With the code stream idle,
``m_axis_tvalid`` rises three edges after the staging write (T+14), or four
edges after the drain ends the frame before (*Tamarisk-FMC encoder:
interface*, section 6), whichever is later. The drain takes two cycles to end
every frame, one with no code included, and a frame's first code is read from
staging two edges after the end of the frame before.

6 Memories
==========

All eight memories are kit macros. At the slow corner their clock-to-output is
5.15 to 5.45 ns for the 256x64 and 5.26 to 5.57 ns for the 256x48, so every
output bit is captured by a flop beside the macro with no logic in between, and
each macro's clock is balanced with its capture flops. Input hold at the slow
corner is about 1.1 ns on ``A_DIN`` (up to 1.25 ns in the table) and 0.85 ns on
``A_ADDR``, against about 0.35 ns of clock-to-output from the launching flop. It
is met by delay cells beside the pin edge, about 1,000 sg13g2_dlygate4sd3_1 on
the 536 data, address and enable inputs. The bit-mask inputs are tied to ones,
the BIST inputs inactive and ``A_DLY`` to 1, as the kit's datasheet recommends.

===========  ================================  =======================================================
Instance     Macro                             Contents
===========  ================================  =======================================================
L0, L1       RM_IHPSG13_1P_256x48_c2_bm_bist   North bank: line-0 words of the even blocks (480 words at 1920)
L2, L3       RM_IHPSG13_1P_256x48_c2_bm_bist   South bank: line-0 words of the odd blocks
S0, S1       RM_IHPSG13_1P_256x64_c2_bm_bist   North pair: codes of the even blocks (S0 bits 127:64)
S2, S3       RM_IHPSG13_1P_256x64_c2_bm_bist   South pair: codes of the odd blocks (S2 bits 127:64)
===========  ================================  =======================================================

Each staging pair is a 256-entry queue of codes, written by its own lane at most
once every 8 cycles and read by the drain. A write has priority and a read waits
one cycle. The drain takes the codes of a frame in raster order, which alternates
between the pairs, starting at the north pair. Two block rows of a 1920-pixel
frame fill 240 entries of a pair, written over 3,840 cycles at full rate, so a
drained pair absorbs a stall of ``m_axis_tready`` of at least 3,800 cycles (28 us)
before the input is held.

The drain learns each frame's geometry from a frame descriptor queue written by
the input stage. A frame start writes the frame's blocks a row; the frame's close
writes its final code count as a separate record. The drain sends a frame's
codes while its count is still unknown, and ends the frame when the count is
known and reached, then starts the next frame at the north pair. A close record is
always written before the next frame's first code can reach staging (at least
11 cycles later), so a frame that closes early never takes a code of the next.
The queue has 8 entries; the input is held while five frames are outstanding
(*Tamarisk-FMC encoder: interface*, section 6).

7 Clocks, reset, modes and test
================================

There is one clock, ``clk``, and one reset, ``rst_n``. The modes are as follows.

=========  ============  =============  ==========================================
Mode       Clock period  ``test_mode``  ``scan_en``
=========  ============  =============  ==========================================
``func``   7.27 ns       0              0
``shift``  20 ns         1              Free, so shift and capture are both timed
=========  ============  =============  ==========================================

``rst_n`` asserts every flop's asynchronous reset at once and is released by a
two-stage synchronizer; ``test_mode`` bypasses the synchronizer. Every flop,
data flops included, has the reset, since every IHP SG13G2 flop has a reset pin.
The minimum reset length is 3 clock cycles: the asynchronous assertion clears
every flop at once, and the two synchronizer stages and the first edge of every
clock gate need the clock running for the release. The 132 registers that
drive the stream outputs take the reset through two branches of their own
from the synchronizer's select, one to the east edge and one to the west,
and the rest of the tree hangs on a third buffer there. A reset of the
encoder alone then clears ``m_axis_*`` and ``s_axis_tready`` within the cycle
in which ``rst_n`` falls (section 10).

Clock gating has two levels. A unit gate for each lane, the line-buffer
captures, the staging and the configuration registers is instantiated in RTL
through ``fmc_clock_gate``, and leaf gates are inferred by synthesis from
register enables everywhere except in ``fmc_config``, whose registers hold
their value through data multiplexers. Every gate is sg13g2_slgcp_1. Synthesis
ties the leaf gates' ``SCE`` low, and the scan step connects ``SCE`` of every
gate to ``scan_en``; sg13g2_lgcp_1, which has no test enable, is not used. The
configuration gate opens on any transferred register write, and its leaves carry
at most four sinks each. With no valid input only the input control and the
clock trunk run.

The clock tree is built in four steps. Each inferred leaf gate is cloned so
that every copy drives at most five registers within 50 um (half-perimeter)
and stands at their centre, and the configuration gate drives its registers
through leaf buffers of at most four sinks. A buffer at the clock pin drives a
trunk buffer in the corridor at mid-height, which feeds a tap beside each unit
gate and a tap for the ungated registers, gates and SRAMs. The tree builder then
builds a tree below the ungated tap and below the lane, line-buffer and staging
gates, without insertion-delay balancing. Last, branches whose latest arrival
is more than 0.3 ns below the block's latest get a chain of buffers at their
root.

Scan uses sg13g2_sdfrbpq_1 in eight chains balanced within 2%, stitched by
placement. No chain ends on a synchronizer's first stage. Shift paths are
repaired for hold with the rest of the design, so no lockup latch is used.

8 Floorplan
===========

The outline was fixed at RTL freeze from the area of the first design taken
through global routing (run r11), as given below.

=================================================================  ==================
Item                                                               Value
=================================================================  ==================
4 x 256x48 (596.48 x 118.78 um)                                    283,400 um2
4 x 256x64 (784.48 x 118.78 um)                                    372,720 um2
Standard cells with scan, tree, hold and repair buffers (r11)      940,282 um2
Core at 52% utilization ((cells + macros) / core)                  3,070,000 um2
Core at 1.5:1, 4,476 sites of 0.48 um by 379 rows of 3.78 um       2,148.48 x 1,432.62 um
Core area                                                          3,077,955 um2
Die, with 15.36 um and 15.12 um margins on the track grid          2,179.20 x 1,462.86 um
Die area                                                           3,187,865 um2
=================================================================  ==================

The routed design of run r14 fills 50.83% of this core, since its tree and
repairs needed fewer buffers than r11's.

The macros stand in four rows, each with a line-buffer SRAM at its west end and a
staging SRAM at its east end, with every pin edge facing logic.

=====================================  ========  ===========  =========
Row                                    SRAMs     Orientation  Pins face
=====================================  ========  ===========  =========
A, on the north edge                   L0, S0    R0           south
B, centre                              L1, S1    MX           north
C, centre, back to back with B         L2, S2    R0           south
D, on the south edge                   L3, S3    MX           north
=====================================  ========  ===========  =========

Rows B and C are set back 150 um from the west and east edges. With the core of
2,148.48 x 1,432.62 um this leaves a north and a south band of 1,432.62/2 - 2 x
118.78 = 479 um each, a west and an east channel of 150 um at mid-height, and a
corridor of 2,148.48 - 300 - 596.48 - 784.48 = 468 um between the line-buffer and
staging columns. Below Metal5 the macros block vertical routing, so north-south traffic
uses the channels and the corridor.

Data flows west to east. The input stage sits in the west channel with the
pixel pins at mid-height of the west edge. It feeds the north bank and lane 0 in
the north band, and the south bank and lane 1 in the south band. Each lane lies
in the middle of its band with its packer and staging pair at the east end. The
selector and ``fmc_config`` sit together in the corridor at mid-height, with
free space kept around them for ECO-1. The output stage sits in the east channel
with the code pins at mid-height of the east edge. Clock, reset and scan pins are
on the south edge within the corridor, and the clock trunk runs up the corridor.
Soft blockages keep the placer out of macro channels narrower than 40 um.

Every SRAM signal input has one ``sg13g2_antennanp`` diode beside its pin,
outside the halo on the pin's side, and every cell input that an SRAM output
drives has one beside its cell: 2,000 inputs and 448 loads, 2,448 diodes. The
global-route stage places them after its repairs, so that no repair buffer
comes between a diode and its pin. The 538 diodes of inputs that logic
drives are locked in the nearest free row with their pin under the two
Metal2 tracks beside the SRAM pin, so that the router can join them on
Metal2; the rest are legalized with the repaired cells. ``check_antennas`` reads an SRAM pin only as its LEF states it, while
the GDS also holds the macro's own wire and gates behind the pin. The kit's
antenna deck, changed at run time so that a layer's metal counts wherever no
diode or driver is joined at that layer
(``scripts/antenna/antenna_strict.drc``), runs on the final GDS in the
sign-off's drc check as an own deck and in ``make check-antenna-gds``, which
gives each failing gate's ratio. Any item fails either.

9 Power grid
============

The block uses Metal1 to TopMetal1. Metal1 rails follow the rows. Vertical
TopMetal1 straps are the block's supply pins. Metal5 straps cross each SRAM's
Metal4 supply pins in a macro grid and join TopMetal1. The chip grid is taken to
be horizontal TopMetal2 straps at a 150 um pitch, and the block is fed at their
crossings with its TopMetal1 straps. Static drop is at most 3% of the supply on
each rail; this is the block's whole share, since the chip grid's drop is the
chip's.

10 Timing
=========

Mission mode uses a 7.27 ns clock, 220 ps setup and 50 ps hold uncertainty, and
5% early and late derates on cells and nets. Pixel stream inputs have 2.9 ns
input delay and ``s_axis_tready`` 2.9 ns output delay. Code stream outputs have
3.6 ns output delay and ``m_axis_tready`` 3.6 ns input delay. Minimum delays are
0. All port delays count from the mean clock arrival. The stream ports are
registered at the port, and the port registers sit on balanced branches within
300 ps of the mean arrival. In shift mode the scan ports have 6 ns input and
output delay. ``test_mode`` is static in each mode. The only other exceptions
are those of ``rst_n``, listed below with their reasons.

==============================================  ===========================================================
Exception                                       Reason
==============================================  ===========================================================
2.0 ns from ``rst_n`` to the synchronizer,      The release may come from any domain and the synchronizer
no hold                                         resolves it, so only the wire is bounded
6.55 ns less the output delay, from the fall    A reset of the encoder alone falls at most 0.5 ns after the
of ``rst_n`` to every stream output             mean arrival, so the outputs must settle within the period
                                                less the setup uncertainty, that 0.5 ns and their own budget
Clear arcs off every flip-flop but the 132      The timer traces the fall only where it reaches an output.
port registers and ``stage_second``             Every other flip-flop is held clear from then until the
                                                release, which ``make check-reset-reach`` shows in the
                                                layout, so what it does in that cycle is never used
False path from the fall of ``rst_n`` to        The same holds for what the port registers' clear reaches:
register data pins, clock-gate enables and      the registers are held clear, the clock gates drive only
SRAM inputs                                     registers, and the memories are never read before they are
                                                written after reset, so a word corrupted in that cycle is
                                                one more stale word
False path through a clocked fall of            ``stage_second`` loads ``stage_first``, whose input is tied
``stage_second``                                to 1 and which is cleared with it, so it is 1 whenever
                                                ``stage_second`` is 1 and a clocked fall never happens
==============================================  ===========================================================

Insertion delay is at most 2.7 ns and skew at most 0.6 ns, over every register
and SRAM clock pin at the slow corner with extracted parasitics and the 5% late
derate. Clock gates are held by their clock-gating checks, not by the skew
figure. The budget before derate is given below.

=============  ==========
Segment        Budget
=============  ==========
Trunk          0.50 ns
Branch         0.40 ns
Unit gate      0.35 ns
Local tree     0.75 ns
Leaf gate      0.35 ns
Leaf buffers   0.15 ns
Total          2.50 ns (2.63 ns with the 5% derate)
=============  ==========

Idle standard-cell power, with the clock running and no valid input, is at most
15% of the sustained-workload figure, both at the typical corner on the final
netlist with extracted parasitics.

11 ECO-1
========

Stepping B0 adds a preference for the palette to the selector (section 4.6).
Its threshold is the register ``PALETTE_BIAS``, written by register beats like
the geometry registers. The change is 8 flops with their hold multiplexers, a
small decode and one saturating subtractor on each lane's palette error, made
by a script on the routed A0 database. The RTL change is a patch in ``eco/``
that make applies to a copy of ``rtl/``, so that A0's RTL and scripts stay as
they are and A0 is always rebuilt first. The README's targets table gives the
sign-off state and figures of each release's B0.

The clock-leaf and scan-chain figures below come from run r14, whose RTL
registered the winner in the selector. The A0 RTL now registers one-hot
select bits in each lane's packer, so the leaves and chains of a later A0
database differ in detail. The ECO script finds every object by query, never
by the names given here.

11.1 PALETTE_BIAS register
--------------------------

The register is described below.

===========  ======================================================================
Property     Value
===========  ======================================================================
Index        2
Width        8 bits, from ``tdata[7:0]``; a write with ``tdata[15:8]`` not 0 has no effect
Reset        0, asynchronous with every other flop
Shadow       None; the selector reads the register directly
Module       ``fmc_config`` (``palette_bias``), placed on the selector
Clock        The configuration unit gate, through two of its existing leaves
Hold         Data multiplexers, like the geometry registers
Scan         One segment of 8 flops in the chain that holds ``fmc_config``
===========  ======================================================================

The flops are written in ``fmc_config`` and not in ``fmc_selector``.
``fmc_config`` is the only unit clocked by the configuration gate, which
already opens on every transferred register write in A0, index 2 included, and
synthesis keeps the enables of its registers as data multiplexers instead of
inferring leaf gates (finding C3). In ``fmc_selector`` the same flops would run
on the ungated clock with an enable, so synthesis would infer a new leaf gate,
which is a clock-tree cell that the ECO may not add. The placement step already
moves the cells of ``fmc_config`` onto the selector's centre, so the flops stand
beside the selector as ECO-1 requires.

A0 decodes indices 0 and 1 at the port into two flags of the input register.
Index 2 has no flag, and the index bits never reach ``fmc_config``. A third
flag would be a ninth flop in the west channel, so B0 decodes index 2 and the
zero upper byte from the input register itself (``input_data[39:32]`` and
``input_data[15:8]``) and sends one new net, ``config_bias``, to
``fmc_config``. The register takes ``config_value[7:0]`` when ``config_bias`` is
high. The net runs about 1 mm from the west channel to the corridor, and the
ECO may buffer it but never register it (section 11.3).

Each leaf of the configuration gate drives four sinks against a fanout limit
of 8. The ECO script takes the two leaves nearest the selector's centroid that
have four free loads, and connects bits 3:0 to one and bits 7:4 to the other, so
that each ends with eight sinks. In run r14 five such leaves stood 17 to 22 um
from the centroid. No clock-tree cell is added, moved or resized.

The chains are vertical stripes of equal flop count (section 7). In run r14
they held 735 and 736 flops, and chain 3 (x from 882 to 1,269 um) held every
flop of ``fmc_config`` and the selector. The current A0 RTL adds the packers'
select flops and drops the selector's winner register, so both figures change.
The eight flops join, as one segment, the chain that holds the ``fmc_config``
flop nearest the two leaves, right after that flop. This breaks the chain at a
single point and keeps the new scan wires inside the corridor. With chains of
about 738 flops that differ by at most one, the spread between the longest and
the shortest chain becomes at most (738 + 1 + 8 - 738) / 738 = 1.22%, within the
2% limit. The ECO script computes the spread on its result and stops with an
error above 2%. One flop in each chain would keep the chains level, but would
take scan wires from the corridor to every stripe, up to 1 mm long, for a
balance that the limit does not need.

11.2 Selection rule
-------------------

Let ``e_pal`` be the palette's error (trial 0) and ``e_j`` the error of each
other trial j. In B0 the palette wins when ``e_pal <= e_j + PALETTE_BIAS`` for
every j, that is when its error exceeds the lowest of the other errors by no
more than ``PALETTE_BIAS``. Otherwise A0's winner stands.

The bias is taken off the palette's error ahead of A0's comparators, which stay
as they are. Each lane's palette error (bits 13:0 of ``lane0_errors`` and
``lane1_errors``, the outputs of the palette trial's error register) passes
through its own copy of ``fmc_palette_bias`` before the lane multiplexer. The
module gives ``max(e_pal - b, 0)`` for the bias b. A0 gives ties to the
palette, so in B0 the palette wins when ``max(e_pal - b, 0) <= e_j`` for every
j. This holds exactly when ``e_pal <= e_j + b``: for ``e_pal >= b`` the two are
the same inequality, and for ``e_pal < b`` both are true. When the palette
loses, some ``e_j`` lies below the reduced palette error and therefore below
``e_pal``, and the comparisons among the other trials are A0's, so the winner
is A0's winner. At b = 0 the module passes the error unchanged, and B0 selects
as A0 bit for bit.

``fmc_palette_bias`` forms ``e_pal - b`` at 15 bits from the 14-bit error and
the 8-bit bias, both extended with zeros, and gives 0 when bit 14 (the borrow)
is set. The result is exact for every 14-bit error and 8-bit bias, including
errors above 12,240 that the trials never produce but that scan and the
equivalence check can load. No sum is formed, so nothing can overflow. No gate
is added after the comparators and no register anywhere on the path, and each
lane's select registers capture the result at T+8 as in A0.

The module is the only logic added in series on the path from the error
registers through the comparators to the select registers in the packers. That
path crosses from the corridor to the east end of each band and did not exist in
run r14, so its slack is known only from the rebuilt A0. The ECO maps
``fmc_palette_bias`` alone by the steps of A0's synthesis script, which give 87
cells. OpenSTA gives 1.37 ns from the error inputs and 1.39 ns from the bias
inputs on that netlist at the slow corner, with ideal wires, a scan flop driving
each input and 10 fF on each output. A generic gate mapping ahead of the delay
mapping (Yosys ``synth`` without ``-noabc``) gives 71 cells but 2.2 ns, because
the borrow then ripples through all 14 bits, so it is not used. B0 therefore
needs at least 1.4 ns of setup slack on this path in the rebuilt A0, plus the
delay of the wires to the new cells. The ECO's repair may only buffer and resize
cells on this path. If the rebuilt A0 has less slack there, the slack must be
gained in A0's own implementation before the ECO is run, because the ECO cannot
restructure the comparators.

11.3 Boundary of a write
------------------------

A ``PALETTE_BIAS`` write transferred at edge C applies to every block whose last
pixel beat was transferred at edge C - 6 or later (*Tamarisk-FMC encoder:
interface*, section 3, finding C4). The RTL gives this boundary as follows.

A block whose last beat is transferred at edge T enters the input register at
T, reaches its lane at T+1, and has its errors registered at T+7. The lane's
``errors_valid`` is high in the cycle from T+7 to T+8, the selector's rule
works on the errors in that cycle, and the select registers capture the result
at T+8. The block is therefore judged with the value that ``PALETTE_BIAS``
holds after edge T+7.

A write transferred at edge C enters the input register at C. In the cycle from
C to C+1 ``config_write`` opens the configuration gate and ``config_bias``
selects the new value at the register's multiplexer, so ``PALETTE_BIAS`` loads
at C+1. With s register stages from the port, the input register counted
first, the new value is held after edge C + s - 1. Block T sees it exactly when
T + 7 >= C + s - 1, that is when T >= C + s - 8. The boundary C - 6 therefore
needs s = 2: the input register and ``PALETTE_BIAS`` itself, with no stage
between them and none between ``PALETTE_BIAS`` and the select registers. The
blocks on either side of the boundary are shown below.

=================  =================  ======================  =====================
Block's last beat  Errors registered  Judged, select loaded   Value used
=================  =================  ======================  =====================
C - 7              C                  Cycle C to C+1, at C+1  Old (loads at C+1)
C - 6              C + 1              Cycle C+1 to C+2        New
C - 5              C + 2              Cycle C+2 to C+3        New
=================  =================  ======================  =====================

The rule holds in the following cases.

- Both lanes have the same latency from their own edge T, and every block has
  its own T, so the boundary is the same in either lane. The selector never
  judges both lanes in one cycle (an assertion in ``fmc_selector``), and only
  the lane whose ``errors_valid`` is high loads its select registers.
- Edges are clock edges, counted whether or not a beat is transferred. The lanes
  never stall, because backpressure holds only new beats (interface, section
  6), so T+8 is fixed. A write presented during a full-staging stall waits, and
  C is the edge at which it is transferred.
- A pixel beat and a write never transfer at one edge, so no block has T = C.
- Reset clears ``PALETTE_BIAS`` to 0 together with every block in flight. The
  first write after reset can transfer at the second edge after the release and
  loads one edge later.

A register on ``config_bias`` or ``config_value``, or a copy of
``PALETTE_BIAS`` near the packers, would move the boundary to C - 5. A register
between the selector's rule and the select registers would move the judgement
to T+9. The ECO's timing repair may therefore buffer and resize these paths but
never add a register to them.

11.4 Cells and database change
------------------------------

The cells that the ECO adds are listed below.

====================  =========================================================  =========  ==============================
Unit                  Cells                                                      Count      Place
====================  =========================================================  =========  ==============================
``fmc_config``        ``PALETTE_BIAS`` flops, sg13g2_sdfrbpq_1                   8          On two leaves, by the selector
``fmc_config``        Hold multiplexers, one sg13g2_mux2_1 each                  8          Beside the flops
``fmc_input``         A buf_2 for each multiplexer's value bit                   8          Beside the input register
``fmc_selector``      Two copies of ``fmc_palette_bias``, one for each lane      2 x 98     Free space around the selector
``fmc_lane``          Inverters copied for the palette error's accumulator       12         At their palette error registers
``fmc_input``         Decode of index 2 and the zero upper byte                  14         Beside the input register
``fmc_config``        A buf_16 a flop, driving both subtractors, the hold        8          Beside the flops
                      multiplexer and the scan successor
Any                   Repeaters of new nets over the slew limit or with more     8          At the driver, or by the
                      than eight loads                                                      loads' places
====================  =========================================================  =========  ==============================

The counts of the last three rows are those of release 1.6's B0.

The ECO runs in ``build/fmc_enc_b0`` in the steps below.

1. Make applies the patch to a copy of the RTL, and Yosys synthesizes the copy
   with A0's synthesis script. This netlist is B0's reference for equivalence.
2. A second Yosys run maps ``fmc_palette_bias`` alone by the steps of A0's
   synthesis script (section 11.2), with Yosys's Han-Carlson carry tree. The ``PALETTE_BIAS`` flops, their hold multiplexers and
   the decode are copied from the netlist of step 1 as the fan-in cones of the
   new registers, traced back to register outputs that exist in A0.
3. The ECO script reads A0's final database, removes the fill and inserts the
   cells. One copy of the subtractor goes on each lane's palette-error register
   outputs. The loads of each Q pin that lead to the selector's comparators move
   to the subtractor's output. The error register's own accumulator logic and
   the ``SCD`` pin of the next flop in the chain stay on Q. Where A0 shares an
   inverter of an error bit between the accumulator and the comparators, the
   inverter is copied for the accumulator and placed at its register; the
   script stops with an error on any other load that leads to both. A0's
   antenna diodes on a Q net stay with the comparators' loads, whose gates
   they protect, and do not follow the register's new net. Each hold
   multiplexer, which step 1 maps as an inverter, a nand2 and an o21ai, becomes
   one sg13g2_mux2_1 beside its flop, fed with its value bit by a buf_2
   beside the input register (without it, the wire put one input register's
   Q over its 300 fF limit), and the script stops on a cone of another
   form. The new cells are placed in the
   free space kept around the selector, the decode beside the input register,
   and the placement is legalized with a limited displacement. An inverter or
   buffer of A0 that a subtractor's output now drives, and that stood by the
   palette error register, moves beside the subtractor's output gate where
   that saves at least 30 um of wire. After legalization OpenROAD's detailed
   placement optimizer (``improve_placement``) shortens the new cells' wires
   while every start cell stays locked (from commit 607ddac; the stage stops
   if a start cell moves). Each ``PALETTE_BIAS`` flop drives only
   a buf_16 beside it, which drives both subtractors, the flop's hold
   multiplexer and its scan successor.
4. The flops' clock pins join the two leaves, their resets the reset net and
   their ``SCE`` pins ``scan_en``, and the chain of section 11.1 is broken once
   and stitched through the segment.
5. Incremental global routing and detailed routing route the new and changed
   nets. Setup, hold, slew and capacitance are repaired within the allowance
   with buffers and resizing only.
6. The closing stage of A0 (5_3_close) runs on the routed result. Its rounds
   resize cells, A0's included, and add repeaters on the failing paths, and a
   round is kept only while the count below stays within the allowance.
7. Fill, the final database, the netlists, the hand-off views and the GDS are
   written as in A0's finish step.

At most 300 instances may be added or moved, as the requirements and the
sign-off's ``eco_cells`` goal count them. The count takes every instance that
A0's final database lacks and every one whose place differs, and leaves out
fill and antenna diodes, which the sign-off's ``cells_added`` leaves out too;
the ECO stage reports the diodes on a line of their own. Up to release 1.5
the ECO and closing stages counted the diodes (release 1.5's B0: 298 by the
closing stage, 287 by the sign-off). A resized cell that keeps its place is not counted. Up to release 1.3
this section counted resized cells as well, which the ECO then never did. B0
of release 1.4 has 48 resized cells, 29 of them moved, so under that earlier
count it would stand at 307 by the sign-off's figures. The new cells of the table number
262 in release 1.6's B0, whose ECO stage also moves seven of A0's inverters
beside the subtractors (step 3); its closing stage then adds four repeaters
and moves 19 resized cells, 292 in all by the sign-off's count (266 added,
26 moved), with 11 antenna diodes besides. The script stops with an error when the count passes 300 instead of
writing the database. The items that the ECO must
not change, and the check that holds each, are listed below.

==============  ======================================================================================
Frozen item     Held by
==============  ======================================================================================
SRAM placement  ``make check-eco-frozen``: name, place, orientation and status of the eight macros
                against A0's final database
Power grid      ``make check-eco-frozen``: every supply wire and via, from the TopMetal1 straps to the
                Metal1 rails, against A0's final database
Clock tree      ``[frozen]`` ``clock_tree``, except ``u_config.palette_bias*``: the eight flops are new
                sinks of two of A0's leaves (section 11.1), which keep their cells and places
Pins            ``[frozen]`` ``pins`` and ``pin_order``
Outline         ``[frozen]`` ``outline``
ECO cells       The sign-off's ``eco_cells`` goal, ``cells_added`` + ``cells_moved`` at most 300
==============  ======================================================================================

11.5 Verification of B0
-----------------------

The bench and the reference model change through a second patch in ``eco/``.
The model takes ``PALETTE_BIAS`` and the transfer edge of every beat, so it
applies each write by the boundary of section 11.3. The B0 runs are listed
below, nine in all.

===============  =============  ==================================================================
Run              Bias           What it checks
===============  =============  ==================================================================
``workload``     0              A0's expected codes; activity for the busy and the idle window of
                                the power figures, so the idle figure is checked in B0 too
``random`` (3)   0              A0's expected codes for seeds 1 to 3
``selector``     0              A0's expected codes for equal errors, ties to the palette
``bias_max``     255            Random traffic against the model, with writes of 1 and 254 between
                                frames
``boundary``     0 and 255      Writes in mid-traffic with a block's last beat one edge before the
                                boundary (C - 7), on it (C - 6) and one edge after (C - 5), in each
                                lane, on blocks whose palette error lies 1 to 255 above
                                ``e_min``, so that each code shows which value it saw
``stall_write``  0 and 255      A write presented during a full-staging stall, held until it is
                                transferred, with blocks on both sides of its boundary
``reset``        255, then 0    A reset in mid-traffic returns the bias to 0; a write in the first
                                cycle after the reset ends, followed by blocks at its value
===============  =============  ==================================================================

The sign-off's equivalence check compares B0's final netlist with the
resynthesized patched RTL of step 1, with scan inserted at layout as in A0.
The configuration is ``signoff/fmc_enc_b0.toml``. It includes
``signoff/fmc_enc_b0.limits.toml``, which holds A0's limits, takes its files
from ``build/fmc_enc_b0``, and adds the ``[frozen]`` table given below.

==========  ======================================================================================
Key         Value
==========  ======================================================================================
``start``   A0's final database, ``build/fmc_enc/6_final.odb`` (``[vars]`` ``start``)
``keep``    ``pins``, ``pin_order``, ``outline``, ``clock_tree``
``except``  ``u_config.palette_bias*``, the eight new flops, which join two of A0's clock leaves as
            sinks, with that reason
==========  ======================================================================================

The table has no ``layers`` key. The supply wires and vias are held by
``make check-eco-frozen`` instead (section 11.4).

The project's own scripts run on B0 as on A0: the scan shift through every
chain, the four-state reset run, clock insertion and skew, idle power and the
configuration leaves (at most eight sinks each). ``make check-eco-frozen``
adds the SRAM placement and every supply wire and via, and the ECO and
closing stages hold the count of section 11.4.
