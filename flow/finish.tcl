# ============================================================================
# finish.tcl  Fill, final database, DEF, netlist and reports
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
# The routed database: the closing stage's for A0, the ECO's for B0
load_stage $build/$::env(ROUTED_STAGE).odb 1

# ---- Fill -------------------------------------------------------------------
filler_placement $fill_cells
check_placement
global_connect

# ---- Final views ------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 6_final
write_def $build/6_final.def
write_verilog -remove_cells $fill_cells $build/6_final.v
write_verilog -remove_cells $fill_cells -include_pwr_gnd $build/6_final_pg.v

# ---- Reports ----------------------------------------------------------------
extract_to_spef 6_final
report_timing_summary 6_final
report_hold_summary 6_final
report_clock_tree 6_final

set handle [open $reports/6_final.rpt w]
set cells 0
set fill 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $fill_cells} { incr fill } else { incr cells }
}
puts $handle [format "%-24s %8d" "cells without fill" $cells]
puts $handle [format "%-24s %8d" "fill cells" $fill]
close $handle
