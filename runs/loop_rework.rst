.. ============================================================================
.. loop_rework.rst  Run record of the DPCM loop rework
.. ============================================================================

==========================================
DPCM loop rework
==========================================

Each DPCM trial carries six one-cycle recurrences a lane. The first placed run
(r03, ``DPCM_STEPS`` = 2) used the direct form of the specification: subtract
the reconstructed left sample, quantize, dequantize, add, clamp and store. After
placement with setup repair, the worst loop endpoint at the slow corner read:

.. code-block:: text

   Startpoint: u_lane1.column_sample[19]_reg
   Endpoint: u_lane1.gen_dpcm[0].u_dpcm_trial.reconstruction[20]_reg
             6.750   data arrival time
             6.681   data required time
            -0.069   slack (VIOLATED)

The path has 26 gate levels: the 10-bit residual, the three threshold compares
in series behind it, the level select, the 11-bit add of the level and the
clamp. Only the stored sample is in the loop; the new sample is ready a cycle
early.

The reworked form computes the four clamped candidates ``clamp(r + L(q))`` from
the stored sample (each an add of a constant, since each trial has a fixed
step) and the three compares in parallel, with the thresholds moved to the new
sample (``x - S``, ``x``, ``x + S`` against ``r``), then selects one candidate
with the code. The error of each candidate is formed beside it and selected
with the same code, so the abs-difference no longer follows the select.

The two forms were proved equal with Yosys (``equiv_make``, ``equiv_simple``,
``equiv_induct``, registers matched by name) for every step index 0 to 5: 878
of 878 equivalence points proven at each index. The bench, which compares every
code with the model, passes on both.

=====================================  ==========  ============  ============
Figure (slow corner, placed)           r03 direct  r04 reworked  r05
=====================================  ==========  ============  ============
Worst DPCM ``reconstruction`` slack    -0.069 ns   met           see runs table
Worst DPCM ``sample_error`` slack      (not worst) -0.762 ns     see runs table
Design WNS                             -1.767 ns   -0.780 ns     see runs table
=====================================  ==========  ============  ============

In r04 the loop itself met timing, and the worst DPCM path became the error
stage behind the select (column_sample to sample_error, -0.762 ns), which r05
removes by forming each candidate's error in parallel. r04 also carried the
registered pair select of the lane (the r03 worst path, -1.767 ns from
``read_pair`` through a 96-bit select into the Haar stage), so its design WNS
does not measure the loop alone.

Routed figures
==============

The loop was timed again on the routed and extracted database of the release
run (commit 5f51c59's flow), at the slow corner in mission mode with 5%
derates, by ``report_checks`` on the DPCM registers' D pins in OpenROAD with
the run's own SPEF:

.. code-block:: text

   u_lane1.gen_dpcm[1].u_dpcm_trial.reconstruction[27]_reg/D    8.660    8.516    0.144 (MET)
   u_lane1.gen_dpcm[1].u_dpcm_trial.sample_error[41]_reg/D      8.819    8.825   -0.006 (VIOLATED)

The recurrence itself meets timing with 0.144 ns to spare after routing. The
error stage behind it misses by 6 ps at one endpoint; the block's worst path
(-0.426 ns in that run's sign-off) lies elsewhere, between the input unit and
the staging unit.

In release 1.3 (commit a23f498, A0's final database with its finish stage's
SPEF of each corner, the flow's SDC reading, slow corner), the same
``report_checks`` gave, for the worst endpoint of each register group:

.. code-block:: text

   u_lane0.gen_dpcm[1].u_dpcm_trial.reconstruction[44]_reg/D    8.692    8.514    0.178 (MET)
   u_lane1.gen_dpcm[1].u_dpcm_trial.sample_error[1]_reg/D       8.711    8.549    0.163 (MET)

Both meet; that release's sign-off passed setup with +0.008 ns at a clock
gate enable elsewhere (``r20_release13``). Release 1.4 (commit 4a3e981)
rebuilt A0's final database byte for byte equal to release 1.3's, and its
slow SPEF equal but for the date line (``r22_release14``), so these figures
stand for it; the report was not run again on its files.
