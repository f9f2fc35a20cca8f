# ============================================================================
# route_global.tcl  Global routing, repair and antenna repair
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage $build/5_cts.odb 1
set_dont_use $resizer_dont_use

# ---- Layer adjustments ------------------------------------------------------
# Metal2 carries most pin access, so it gets the largest reduction to keep
# the detailed router out of crowded Metal2 gcells.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ---- Global route -----------------------------------------------------------
# global_route stops with an error while any overflow remains.
pin_access
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $reports/5_1_grt_congestion.rpt

# ---- Repair with global-route parasitics ------------------------------------
estimate_parasitics -global_routing
report_timing_summary 5_1_grt_before_repair
# Setup repair with global-route parasitics is slow at this size, so it works
# on the worst paths only and in a bounded number of passes. The tree stage
# does the full repair.
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 0 -max_passes $grt_repair_passes
repair_timing -hold -hold_margin $hold_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_repair.rpt

# ---- Antennas ---------------------------------------------------------------
# Each round reroutes the repaired nets incrementally, which takes minutes at
# this size. Nets left over are repaired after detailed routing.
repair_antennas $antenna_cell -iterations $grt_antenna_iters -ratio_margin 20
check_placement
global_connect
check_antennas -report_file $reports/5_1_grt_antennas.rpt

# ---- Reports ----------------------------------------------------------------
estimate_parasitics -global_routing
report_timing_summary 5_1_grt
report_hold_summary 5_1_grt
report_clock_tree 5_1_grt
save_stage 5_1_grt
