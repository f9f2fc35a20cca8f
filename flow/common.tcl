# ============================================================================
# common.tcl  Shared setup for the OpenROAD stages
# ============================================================================

source $::env(FLOW_DIR)/kit.tcl
source $::env(SETTINGS)

set build   $::env(BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

proc read_views {} {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
    }
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::sram_lefs { read_lef $lef }
}

proc read_constraints {} {
    set ::clock_tree_built 0
    read_sdc $::env(SDC_FILE)
}

# Signals and clock stay on Metal2 to Metal5. TopMetal1 carries the supply
# straps, and TopMetal2 belongs to the chip grid.
proc set_layers {} {
    source $::platform_dir/setRC.tcl
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

proc load_stage {db} {
    read_views
    read_db $db
    read_constraints
    set_layers
}

proc save_stage {name} {
    write_db $::build/$name.odb
}

proc report_timing_summary {name} {
    set handle $::reports/$name
    report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $handle.setup.rpt
    report_tns -digits 3 > $handle.tns.rpt
    report_wns -digits 3 >> $handle.tns.rpt
    report_worst_slack -max -digits 3 >> $handle.tns.rpt
    report_design_area > $handle.area.rpt
}
