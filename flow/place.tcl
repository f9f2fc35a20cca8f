# ============================================================================
# place.tcl  Scan stitching, repair and detailed placement
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan_chains.tcl
load_stage $build/4_1_gpl.odb
set_dont_use $resizer_dont_use

# ---- Scan chains ------------------------------------------------------------
stitch_scan_chains $scan_chain_count $scan_band $reports/4_scan_chains.rpt

# ---- Ties and repair --------------------------------------------------------
repair_tie_fanout -separation 2 [join $tie_low /]
repair_tie_fanout -separation 2 [join $tie_high /]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# ---- Setup repair -----------------------------------------------------------
# The placed netlist is judged against the period with ideal clocks, so
# long paths are repaired here, before the tree is built.
repair_timing -setup -sequence unbuffer,sizeup,swap,buffer

# ---- Detailed placement -----------------------------------------------------
# Legalization moves cells away from the repaired positions, so setup is
# repaired once more, by sizing only, on the legal placement.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -sequence sizeup,swap
detailed_placement
check_placement -verbose
global_connect

# ---- Reports ----------------------------------------------------------------
estimate_parasitics -placement
report_timing_summary 4_place
save_stage 4_place
write_def $build/4_place.def
