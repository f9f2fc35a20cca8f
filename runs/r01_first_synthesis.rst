.. ============================================================================
.. r01_first_synthesis.rst  First synthesis of the full RTL and the trial sizes
.. ============================================================================

==========================================
Run r01: first synthesis and trial sizes
==========================================

The first synthesis of the full RTL (``DPCM_STEPS`` = 4, all eight SRAMs) gave
three times the planned size. The flow's synthesis report read:

.. code-block:: text

   cells                       90533
   flops                        7432
   clock_gates                    49

Each unit was then synthesized alone (Yosys, ``abc -liberty`` on the slow
library) to find the cause. The table lists one lane.

================================  ======  =====
Module                            Cells   Flops
================================  ======  =====
``fmc_palette_trial``             14,019  494
``fmc_haar_trial``                12,078  503
``fmc_dpcm_trial`` (each of 4)    2,085   350
``fmc_lane_packer``               1,146   126
``fmc_lane`` (whole)              35,862  2,759
================================  ======  =====

The Haar and palette trials computed the whole block in one or two cycles: 96
sample distances at once in the palette, 48 reconstructions and
abs-differences at once in the Haar trial. The pipeline gives them edges T+1 to
T+7 and the column pairs already arrive one a cycle, so both were rewritten to
take one column pair a cycle, with the same codes, errors and T+7 strobe.

================================  ======  ======
Module                            Before  After
================================  ======  ======
``fmc_palette_trial``             14,019  3,883
``fmc_haar_trial``                12,078  4,176
``fmc_lane``                      35,862  18,269
Whole design, flow synthesis      90,533  48,587
================================  ======  ======

The global placement of r01 at 74% utilization also failed in detailed
placement (DPL-0017 in the configuration region), which the smaller netlist
and the merged corridor region of r04 removed. With 48,587 cells the design was
still above the planned 31,000 instances; run r02 sets ``DPCM_STEPS``.
