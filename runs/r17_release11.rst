Trial t17 and release 1.1: clock balancing on calibrated wires
===============================================================

Cause
-----
Run r16 missed clock skew (0.637 ns against 0.6 ns, ``make check-clock``) and
idle power (15.45% against 15%). Its routed database was timed here twice with
the same netlist: once with extracted wires and once with the placement
estimate that balancing uses. The platform's clock wire value (2.49e-3 kohm,
1.45e-4 pF a micron) put the branches' mean arrivals 0.13 to 0.32 ns above
extraction, unevenly: the line-buffer branch by 0.32 ns, the configuration
branch, all buffer chain, by 0.18 ns. Balanced on that estimate, the
configuration branch arrived 0.11 ns after all others once extracted. With
0.9e-3 kohm and 1.6e-4 pF the branch means lay within 0.05 ns of extraction.
Summed by instance with r16's idle VCD, its 250 chain buffers (all
sg13g2_buf_16) drew 1.88 of the 7.21 mW of idle standard-cell power.

Fix (commit 2674c96)
--------------------
- Balancing estimates clock wires with the fitted value; every round after
  the first is legalized before it is timed.
- A chain stage other than the last is sg13g2_buf_4. A first try with
  sg13g2_buf_2 gave 0.18 to 0.24 ns a stage once legalized, against the 0.13 ns
  assumed, and the configuration branch overshot to 0.996 ns of estimated
  skew; that try was stopped at the tree stage.
- A unit's tap is looked through, so that an early unit's chain sits below
  its gate.
- ECO: a new cell whose estimated output slew passes 1.0 ns gets a repeater
  (7 in a trial on r16's database, against 34 by a 300 um span rule tried
  first); check-config-leaves has a B0 rule.

Figures
-------
=========================  ==========  ==========  ==================  ==================
Figure                     r16         t17         Release 1.1, A0     Release 1.1, B0
=========================  ==========  ==========  ==================  ==================
Skew, tree stage estimate  n/a         0.298 ns    n/a                 n/a
Skew, global route est.    0.692 ns    0.482 ns    n/a                 n/a
Skew, extracted (own)      0.637 ns    0.537 ns    0.537 ns            0.537 ns
Insertion (own)            2.341 ns    2.417 ns    2.417 ns            2.434 ns
Setup, sign-off            -0.080 ns   not run     -0.091 ns (7)       -1.187 ns (46)
Idle power (own)           15.45%      not run     15.20%              15.18%
=========================  ==========  ==========  ==================  ==================

t17 started from r16's placement with the flow of commit 2674c96 less the
ECO change; only ``make check-clock`` was run on it (its idle power run was
stopped for time). Its repair rounds after routing ended at -0.125 ns setup in
the flow's view. Release 1.1 is ``make signoff`` from a clean checkout of
2674c96; its summary, worst setup paths, clock and idle power reports and the
ECO's disturbance report are in ``rel11/``.

Not done
--------
Idle power still misses by 0.2 points in both steppings. Not tried: gating
the ungated tree's branches, smaller tree buffers on the leaf level. B0's
setup miss is structural (``b0_eco.rst``).
