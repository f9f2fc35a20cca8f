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

# ---- Routing ----------------------------------------------------------------
set signal_layers     {Metal2 Metal5}
set clock_layers      {Metal2 Metal5}
