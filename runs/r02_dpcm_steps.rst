.. ============================================================================
.. r02_dpcm_steps.rst  Choice of DPCM_STEPS by placed instance count
.. ============================================================================

==========================================
Run r02: choice of DPCM_STEPS
==========================================

The requirements plan about 31,000 placed instances and accept 2 to 6 DPCM
steps a lane, chosen after trial synthesis. Both settings were synthesized and
placed on the planned outline (2,070 x 1,380 um core).

=====  ================  ===================  =========================================
Steps  Synthesized cells Placed instances     Placement
=====  ================  ===================  =========================================
4      48,587            not reached          Global placement diverged (GPL-0307) after
                                              the timing-driven run had stopped on
                                              RSZ-2008; 51% utilization at global placement
2      40,828            47,267               Placed, 49% utilization
=====  ================  ===================  =========================================

A DPCM step costs about 1,950 cells a lane, twice the plan's estimate, so no
setting reaches 31,000. Two steps come nearest and were chosen: the RTL's
default, the flow's default, the model and all vectors use ``DPCM_STEPS`` = 2
(quantizer steps 2 and 4). The placed count of 47,267 includes 4,978 buffers
from repair; the gap to the plan is listed as open in the README.

The RSZ-2008 stop (``buffering pin ... wire step options empty`` on the reset
multiplexer that drives every flop) came from timing-driven global placement.
Global placement now runs without it, and repair after placement buffers the
reset net.
