.. ============================================================================
.. integration.rst  Integration notes for the chip level
.. ============================================================================

==========================================
Tamarisk-FMC encoder: integration notes
==========================================

The encoder is delivered as one flat hard block. These notes give what the chip
level must provide around it. Port timing and behaviour are in *Tamarisk-FMC
encoder: interface*; the floorplan and supply are in *Tamarisk-FMC encoder:
specification*, sections 8 and 9.

1 Connections
=============

The block's pins lie on three edges, as the table gives.

=====  ==============================================================
Edge   Pins
=====  ==============================================================
West   Pixel stream, at mid-height, to the upstream line buffer
East   Code stream, at mid-height, to the frame-memory controller
South  ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
=====  ==============================================================

Supply pins are the vertical TopMetal1 straps (VDD and VSS). The chip grid
feeds them from horizontal TopMetal2 straps at a 150 um pitch where the two
cross. The block routes nothing on TopMetal2.

2 Test
======

The chip level must hold these inputs as listed, because the block's
constraints rely on them.

==========================================  ===================  ====================
Input                                       Mission mode         Scan test
==========================================  ===================  ====================
``test_mode``                               0                    1
``scan_en``                                 0                    Driven by the tester
``scan_in[7:0]``                            0                    Driven by the tester
``rst_n``                                   Driven (reset)       1 during shift and capture
Pixel stream inputs and ``m_axis_tready``   Driven (traffic)     0
==========================================  ===================  ====================

The eight chains are balanced within 2% and start and end near the south edge.
The reset synchronizer's two stages sit next to each other in one chain.

3 State of the delivery
=======================

The block is placed but not yet routed, so no abstract, timing model, GDS or
parasitics are delivered yet.
