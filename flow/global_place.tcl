# ============================================================================
# global_place.tcl  Global placement
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage $build/3_pdn.odb
set_dont_use $resizer_dont_use

# Timing-driven mode is off. Its rebuffering stops on the synchronized reset
# net, which reaches every flop (RSZ-2008, wire step options empty), and the
# scan flops behind it; repair_design buffers that net after placement.
global_placement -routability_driven -density $place_density

global_connect
estimate_parasitics -placement
report_timing_summary 4_1_gpl
save_stage 4_1_gpl
