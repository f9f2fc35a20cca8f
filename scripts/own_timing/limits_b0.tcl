# ============================================================================
# limits_b0.tcl  Limits of the own timing checks for stepping B0
# ============================================================================
# B0 keeps A0's limits. Its configuration leaves carry A0's four sinks and
# the four PALETTE_BIAS registers that ECO-1 hangs on each of two of them.

source [file join [file dirname [info script]] limits.tcl]

set leaf_stepping        B0
set leaf_sink_limit      8
set eco_register_pattern u_config.palette_bias*
set eco_register_count   8
