.. ============================================================================
.. r05_placed_timing.rst  Placed timing from r04 to r07
.. ============================================================================

==========================================
Runs r04 to r07: placed timing
==========================================

After the loop rework (r04) the placed design missed by 0.78 ns. The 400 worst
endpoints were grouped by unit, and those worse than the 5% goal (-0.36 ns)
fell into three causes:

.. code-block:: text

   u_input.input_data[11]_reg -> u_config.shadow_width[4]_reg             -0.780
   u_lane0.column_sample[12]_reg -> ...u_dpcm_trial.sample_error[15]_reg  -0.762
   u_input.input_valid_reg -> u_lane0.pair_pixels[81]_reg                 -0.754
     (40 rebuffer cells of sg13g2_buf_1 in series on the pair select)

- The register-write index and range decode sat in ``fmc_config`` in the
  corridor, behind an 800 um wire from the input register. It moved to the port
  side of the input register, so two flags and the value cross the die.
- The DPCM sample error was an abs-difference behind the candidate select. Each
  candidate's error is now formed beside it and selected with the same code.
- Setup repair strung buffers on the pair select. Run r05 took buffering out of
  the repair, which left the long wires unbuffered and made timing worse
  (-2.111 ns, a drain path through the frame descriptor compare among them), so
  r06 put it back; with the two RTL changes the chain did not recur.
- r07 repairs setup once more, by sizing only, after legalization, which moves
  cells away from their repaired positions.

==========  =========  ==========  ==========
Run         WNS (ns)   TNS (ns)    Endpoints
                                   below 0
==========  =========  ==========  ==========
r04         -0.780     -72.1       343
r05         -2.111     -1071.7     not counted
r06         -0.416     -19.4       203
r07         -0.016     -0.034      see report
r08         -0.013     -0.021      see ``r08/``
r09         -0.153     -0.224      see ``r09/``
==========  =========  ==========  ==========

The goal for the trial netlist, placed slow-corner slack no worse than 5% of
the period (-0.36 ns), is met from r07 on. In r07 the floorplan check failed one rule (``fmc_config``
181.6 um from the selector, limit 150 um); r08 keeps both in one box of
300 x 200 um and passes every rule at 141.2 um. The figures include the
recovery checks of the reset tree. Not checked at placement: hold, the fast
corner and the shift mode.

Run r09 is the CI run of commit 54dca94 from a clean checkout, after the port
constraints were arranged by mode. Its slack differs from r08 because the
constraints changed (``scan_in`` held low and ``scan_out`` timed in mission
mode), and it is still inside the 5% goal. It is the reference for the README. Its worst path ends at ``scan_out[5]``
(-0.153 ns), which carries the shift budget of 6 ns in mission mode as listed
in ``signoff/pending``.
