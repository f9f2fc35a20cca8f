# ============================================================================
# global_place.tcl  Timing-driven global placement
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage $build/3_pdn.odb
set_dont_use $resizer_dont_use

# High-fanout nets (the synchronized reset, scan_en) are buffered by gain
# first. Left whole, the reset net stops the placer's timing-driven
# rebuffering (RSZ-2008) once the corridor group exists.
repair_design -pre_placement -buffer_gain 4.0

global_placement -timing_driven -routability_driven -density $place_density

global_connect
estimate_parasitics -placement
report_timing_summary 4_1_gpl
save_stage 4_1_gpl
