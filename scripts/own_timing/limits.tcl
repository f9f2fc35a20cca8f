# ============================================================================
# limits.tcl  Limits of the project's own timing checks
# ============================================================================

# ---- Clock tree -------------------------------------------------------------
set insertion_limit     2.7
set skew_limit          0.6
set report_pin_count    10

# ---- Outline ----------------------------------------------------------------
set utilization_low     0.50
set utilization_high    0.54

# ---- SRAM hold --------------------------------------------------------------
set hold_slack_floor    0.0
set hold_report_count   10

# ---- Configuration leaves ---------------------------------------------------
# ECO-1 hangs eight flops on two leaves, four on each. A0 keeps the room.
set leaf_stepping       A0
set leaf_sink_limit     4
set eco_leaf_count      2
set eco_loads_per_leaf  4
set leaf_distance_limit 150.0
