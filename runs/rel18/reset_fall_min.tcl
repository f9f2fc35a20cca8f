# ============================================================================
# reset_fall_min.tcl  Shortest fall of rst_n to the stream outputs, fast
# ============================================================================
# Run from the project root with FLOW_DIR, SETTINGS, DB, SDC_FILE and SPEF set.
# The SDC drops hold from rst_n, so the hold exception is taken off here to
# read the minimum delays.

source $::env(FLOW_DIR)/kit.tcl
source $::env(SETTINGS)
define_corners fast
foreach lib [corner_libs fast] { read_liberty -corner fast $lib }
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF)
unset_path_exceptions -hold -from [get_ports rst_n]
report_checks -fall_from [get_ports rst_n] -to $stream_outputs -path_delay min -format end -group_path_count 3
report_checks -fall_from [get_ports rst_n] -to $stream_outputs -path_delay min -fields {slew cap}
