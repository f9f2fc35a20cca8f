# ============================================================================
# settings.tcl  Flow settings by stage
# ============================================================================

# ---- Synthesis --------------------------------------------------------------
set clock_period_ns   7.27
set gate_min_flops    4

# ---- Floorplan --------------------------------------------------------------
set macro_halo        10.0
set channel_limit     40.0

# ---- Placement --------------------------------------------------------------
set place_density     0.60
set scan_chain_count  8
set scan_band         15.0

# scan_en tree: at most 8 loads a buffer (the Liberty fanout limit), leaves
# within 120 um, the next level within 400 um, then by count alone
set scan_enable_fanout    8
set scan_enable_spans     {120 400 5000}
set scan_enable_cells     {sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8}
set scan_enable_root_cell sg13g2_buf_16
set port_buffer_cell      sg13g2_buf_4

# ---- Clock tree -------------------------------------------------------------
# The Liberty fanout limit of 8 binds clock nets too.
set clock_buffers     {sg13g2_buf_16}
set cts_cluster_size  8
set leaf_gate_sinks   5
set leaf_gate_span    50
set cts_cluster_span  100
set cts_buffer_span   600
set config_leaf_sinks 4
set clock_trunk_cell  sg13g2_buf_16
set clock_tap_cell    sg13g2_buf_8
# Leaf buffers of the ungated tree, whose clock runs in idle (cts.tcl)
set ungated_leaf_cell sg13g2_buf_8
# A balancing chain ends in balance_cell, which drives the branch; its other
# stages are balance_delay_cell, which drives only the next stage. In run r16
# the 250 chain buffers, all sg13g2_buf_16, drew 1.88 mW of the 7.21 mW idle
# power (idle power report of that run, summed by instance).
# A drive-2 buffer gave 0.18 to 0.24 ns a stage once legalized apart from its
# neighbours, a drive-4 buffer is less sensitive to that wire.
set balance_cell       sg13g2_buf_16
set balance_delay_cell sg13g2_buf_4
set balance_stage_ns   0.15
set balance_window    0.30
set balance_rounds    6
# Clock wire resistance and capacitance per um for the balancing estimate.
# The platform's value (2.49e-3 kohm, 1.45e-4 pF) put the branches of run
# r16 0.13 to 0.32 ns above their extracted arrivals, unevenly, so that the
# configuration branch, balanced last, arrived 0.11 ns after all others. With
# this value the branches' mean arrivals lay within 0.05 ns of extraction.
set balance_clock_rc   {0.9e-3 1.6e-4}

# ---- Timing repair ----------------------------------------------------------
# Data slew held by every repair, well inside the Liberty limit (2.5 ns slow)
set flow_max_slew     1.0
set setup_margin      0.05
set hold_margin       0.08

# ---- Routing ----------------------------------------------------------------
set signal_layers     {Metal2 Metal5}
set clock_layers      {Metal2 Metal5}
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell      sg13g2_antennanp
set grt_repair_passes 20
set grt_antenna_iters 2
set route_iterations  64
set route_repair_rounds 4
# From this repair round on, repair after routing sizes and swaps only
set route_sizing_round  3
# Closing ECO on the routed database (route_close.tcl), at most close_rounds
# rounds: delay-only buffers of these masters, driving one load within this
# span (um), are removed from failing paths, and the setup repair aims at
# this margin with these moves.
set close_buffer_pattern sg13g2_buf_*
set close_buffer_span    30.0
set close_rounds         3
set close_setup_margin   0.10
set close_sequence       sizeup
# Gates on failing paths whose output slew passes close_slew (ns) get a
# repeater of close_repeater_cell.
set close_slew           0.5
set close_repeater_cell  sg13g2_buf_4

# ---- Finishing --------------------------------------------------------------
# Plain fill only: decap cells break Metal1 spacing (M1.b) beside some cells.
set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ---- ECO ----------------------------------------------------------------------
set eco_cell_limit    300
set eco_bias_cell     sg13g2_buf_8
# One repeater for each PALETTE_BIAS bit, beside its flop, drives both lanes.
set eco_bias_repeater_cell sg13g2_buf_16
