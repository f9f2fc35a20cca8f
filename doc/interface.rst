.. ============================================================================
.. interface.rst  Ports, registers and stream rules of fmc_enc
.. ============================================================================

================================================
Tamarisk-FMC encoder: interface
================================================

The encoder ``fmc_enc`` takes a stream of RGB888 pixels, two per clock, and
returns one 128-bit code for every 8x2 block of the frame. This document gives
everything that can be seen at the ports: the signals, the registers, the
framing of both streams, the reset, and the outcome wherever two requests meet
on one resource. The encoding itself is defined in *Tamarisk-FMC encoder:
specification*, section 4.

1 Ports
=======

All ports are listed in the table below. Every input is sampled, and every
output changes, on the rising edge of ``clk``.

====================  ====  =====  =====  ====================================================
Port                  Dir   Width  Edge   Function
====================  ====  =====  =====  ====================================================
``clk``               in    1      south  Core clock, 137.5 MHz in mission mode, 50 MHz in scan shift
``rst_n``             in    1      south  Asynchronous reset, active low
``s_axis_tdata``      in    48     west   Two pixels (left pixel in bits 23:0), or a register write
``s_axis_tvalid``     in    1      west   Pixel stream valid
``s_axis_tready``     out   1      west   Pixel stream ready, driven from a flop
``s_axis_tuser``      in    2      west   Bit 0 start of frame, bit 1 register write
``s_axis_tlast``      in    1      west   End of line; not used by the encoder
``m_axis_tdata``      out   128    east   One code, driven from a flop
``m_axis_tvalid``     out   1      east   Code stream valid
``m_axis_tready``     in    1      east   Code stream ready
``m_axis_tuser``      out   1      east   First code of a frame
``m_axis_tlast``      out   1      east   Last code of a complete block row
``test_mode``         in    1      south  Held at 1 in every test mode and at 0 in mission mode
``scan_en``           in    1      south  Scan shift enable, also the test enable of every clock gate
``scan_in``           in    8      south  Scan chain inputs
``scan_out``          out   8      south  Scan chain outputs
====================  ====  =====  =====  ====================================================

Both streams follow the AXI4-Stream handshake: a beat is transferred on a rising
edge at which ``tvalid`` and ``tready`` are both high. The encoder never lowers
``m_axis_tvalid`` or changes ``m_axis_tdata``, ``m_axis_tuser`` or
``m_axis_tlast`` while a code waits for ``m_axis_tready``, except through reset.
While ``m_axis_tvalid`` is low, ``m_axis_tdata``, ``m_axis_tuser`` and
``m_axis_tlast`` hold the values of the last code offered, or 0 after reset.

2 Pixel and register beats
==========================

A beat on the pixel stream is one of two kinds, told apart by ``s_axis_tuser[1]``.

===================  ===========================================================
``s_axis_tuser[1]``  Beat
===================  ===========================================================
0                    Pixel beat: two pixels of one line
1                    Register write: index in ``tdata[39:32]``, value in ``tdata[15:0]``
===================  ===========================================================

A pixel is 24 bits: red in bits 23:16, green in 15:8 and blue in 7:0. The left
pixel of a beat is ``s_axis_tdata[23:0]`` and the right pixel
``s_axis_tdata[47:24]``. On a register write ``s_axis_tuser[0]`` and the other
data bits are ignored, and the beat does not count as a pixel beat.

Every beat, pixel or register write, waits for ``s_axis_tready`` and takes
effect only when it is transferred. A register write presented while staging is
full therefore waits like a pixel beat (section 6).

3 Registers
===========

The registers are written only by register beats and cannot be read.

=====  ================  =======  ==============================================  ===========================
Index  Name              Reset    Legal values                                    Takes effect
=====  ================  =======  ==============================================  ===========================
0      ``FRAME_WIDTH``   1920     Multiple of 16 from 16 to 1920 (pixels a line)  At the next frame start
1      ``FRAME_HEIGHT``  1080     Even, from 2 to 2046 (lines a frame)            At the next frame start
2      ``PALETTE_BIAS``  0        0 to 255 (``tdata[7:0]``; bits 15:8 must be 0)  Stepping B0 only, see below
=====  ================  =======  ==============================================  ===========================

A write with another index, or with a value outside the legal range, is
transferred and has no effect. ``FRAME_WIDTH`` and ``FRAME_HEIGHT`` are held in
shadow registers, which are copied to the active geometry when a frame starts.
A write during an open frame therefore changes nothing in that frame, and the
last write before a frame start wins.

In stepping A0 a write to index 2 has no effect. In stepping B0 the value is
used by the selector (specification, section 4.6). A ``PALETTE_BIAS`` write
transferred at edge C applies to every block, in either lane, whose last pixel
beat is transferred at edge C - 6 or later. A block whose last pixel beat was
transferred at edge C - 7 or earlier is judged with the old value. Edges are
rising edges of ``clk``, counted whether or not a beat is transferred at them,
and a write that waits for ``s_axis_tready`` counts from the edge that
transfers it.

4 Frames
========

A frame starts at a pixel beat with ``s_axis_tuser[0]`` high. From there the
frame takes ``FRAME_WIDTH/2`` pixel beats a line, for ``FRAME_HEIGHT`` lines,
in raster order. The frame closes with its last pixel beat. ``s_axis_tlast`` is
not read, so a source whose lines disagree with ``FRAME_WIDTH`` gets blocks
assembled by beat count.

Lines 2r and 2r+1 form block row r. A block is complete when its last beat of
line 2r+1 is transferred. Beats and their outcome:

=======================================================  ==========================================================
Beat                                                     Outcome
=======================================================  ==========================================================
Pixel beat, ``tuser[0]`` = 1, no frame open              Opens a frame with the shadow geometry; first beat of line 0
Pixel beat, ``tuser[0]`` = 1, frame open                 Closes the open frame early, then opens the next as above
Pixel beat, ``tuser[0]`` = 0, frame open                 Next beat of the frame
Pixel beat, ``tuser[0]`` = 0, no frame open              Transferred and dropped
Register write                                           Written to its register; does not count as a pixel beat
=======================================================  ==========================================================

When a frame is closed early, every block already complete is encoded and sent,
a block of which only some beats arrived is discarded, and the cut block row
ends without ``m_axis_tlast``. A frame can close early with no block complete,
and it then gives no code at all.

5 Code stream
=============

A frame that closes normally gives ``FRAME_WIDTH/8 * FRAME_HEIGHT/2`` codes, in
raster block order, so that block (row r, column c) is code number
``r * FRAME_WIDTH/8 + c`` of its frame. Code beats carry flags as follows.

==================  ===============================================================
Flag                High on
==================  ===============================================================
``m_axis_tuser``    The first code of each frame (code number 0)
``m_axis_tlast``    The last code of each complete block row (column ``FRAME_WIDTH/8 - 1``)
==================  ===============================================================

A frame closed early gives exactly its complete blocks, in the same order, and the
next frame's first code carries ``m_axis_tuser``. The code stream runs up to two
block rows behind the pixel stream, and so across frame starts, and every frame
uses the geometry it started with. ``m_axis_tready`` may stay low for any time,
for example during the frame memory's refresh. While ``m_axis_tready`` is
high, a backlog leaves at two codes every four cycles.

6 Backpressure
==============

``s_axis_tready`` is driven from a flop. It is low during reset and until the
first edge after the release (section 7), and otherwise the flop loads 1 at
each edge E+1, unless one of these holds after edge E, with the transfers,
staging reads and frame ends of edge E counted:

- a staging pair (one for the even blocks, one for the odd) has fewer than 2
  free entries, counting every block that has completed at the input and has not
  yet been read out for the code stream (each pair has 256 entries);
- five or more frames are outstanding, a frame being outstanding from its start
  until the drain ends it. The drain ends a frame at the latest of: one edge
  after the staging read of its last code, two edges after the frame closes,
  and two edges after it ends the frame before.

The frame limit keeps the encoder's frame descriptor queue (8 entries) from
overflowing with small or cut frames. Both limits leave room for the beats that
are transferred while the registered ``s_axis_tready`` falls. At full width a
drained staging pair absorbs a stall of ``m_axis_tready`` of at least 3,800
clock cycles before the pixel stream is held. Apart from these two rules the encoder
never holds the pixel stream back: a block row, a frame start or a register
write needs no wait.

7 Reset
=======

``rst_n`` low resets the whole encoder at once, asynchronously. The internal
reset is released by a two-stage synchronizer at the second rising edge of
``clk`` after ``rst_n`` rises; ``test_mode`` high bypasses the synchronizer.
``rst_n`` must stay low for at least 3 cycles of ``clk`` with the clock running.

A reset that also resets the upstream line buffer and the frame-memory
controller may fall at any time. For a reset of the encoder alone, while both
stream partners keep running, ``rst_n`` must fall from a register on ``clk``
at most 0.5 ns after a rising edge, counted from the encoder's mean clock
arrival (*Tamarisk-FMC encoder: integration notes*, section 2). The stream
outputs then settle within their output budgets before the next edge, so the
partners never sample them while they change.

While ``rst_n`` is low, and until the release, ``s_axis_tready``,
``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast`` and ``scan_out`` are low
and no beat is transferred on either stream. ``s_axis_tready`` rises at the
first edge after the release, so the first beat can be transferred in the cycle
that follows. After reset the registers hold their reset values, no frame is
open, and the staging memories and descriptor queue are empty. A reset in the
middle of traffic drops every beat, block and code in flight; a code that was
being offered on the code stream is withdrawn. The memories are not cleared
and are never read before they are written.

8 Requests that meet on one resource
====================================

The table gives the outcome wherever two requests can meet.

================================================  ===========================================================================
Requests                                          Outcome
================================================  ===========================================================================
Register write against an open frame              The shadow register takes the value at once; the open frame keeps its geometry
Register write against codes in flight            Codes already in the encoder keep the geometry of their own frame
Frame start against an open frame                 The open frame is closed early (section 4), then the new frame opens
Frame start against codes of earlier frames       The earlier frames' codes are all sent first, in order
Staging write against code-stream read, one pair  The write goes first; the read waits one cycle. Not visible at the ports
Line-buffer write against line-buffer read        Cannot happen: a bank is written in one line and read in the next
Backpressure against a block in flight            A block whose last beat was transferred is always written to staging;
                                                  only new beats wait (section 6)
Reset against a transfer in progress              The transfer is dropped on both streams (section 7)
``PALETTE_BIAS`` write against blocks in flight   Boundary at edge C - 6 (section 3)
================================================  ===========================================================================

9 Latency
=========

Edges are counted from the rising edge that transfers a block's last pixel beat
(edge 0). The block's code is written to staging at edge 11. With the code
stream idle (every earlier code already transferred and ``m_axis_tready`` high),
``m_axis_tvalid`` for the code rises at edge 14, three edges after the staging
write, or four edges after the drain ends the frame before it (section 6),
whichever is later. The latency from the last beat to the staging write is therefore 11
cycles, within the limit of 12.
