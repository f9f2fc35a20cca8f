# ============================================================================
# cts.tcl  Clock tree, timing repair and detailed placement
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage $build/4_place.odb
set_dont_use $resizer_dont_use
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- Configuration leaves ---------------------------------------------------
# Flops added later beside the selector must join existing leaves of the
# configuration gate, so its sinks are cut into leaves of at most four by
# hand. The tree builder then treats each leaf buffer as one sink.
set config_net [$block findNet u_config.gated_clk]
if {$config_net eq "NULL"} { error "no net u_config.gated_clk" }
set config_sinks {}
foreach iterm [$config_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend config_sinks [list $x $y [$iterm getName]]
}
set config_sinks [lsort -integer -index 0 $config_sinks]
set leaf_count [expr {([llength $config_sinks] + $config_leaf_sinks - 1) / $config_leaf_sinks}]
for {set leaf 0} {$leaf < $leaf_count} {incr leaf} {
    set first [expr {$leaf * $config_leaf_sinks}]
    set sinks [lrange $config_sinks $first [expr {$first + $config_leaf_sinks - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 0 }]] / [llength $sinks] / double($dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / [llength $sinks] / double($dbu)}]
    insert_buffer -buffer_cell sg13g2_buf_4 -location [list $x $y] \
        -load_pins [lmap sink $sinks { get_pins [string map {: /} [lindex $sink 2]] }] \
        -buffer_name u_config.clock_leaf_$leaf -net_name u_config.clock_leaf
}

# ---- Clock tree -------------------------------------------------------------
clock_tree_synthesis -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_span \
    -distance_between_buffers $cts_buffer_span \
    -branching_point_buffers_distance $cts_buffer_span \
    -buf_list $clock_buffers \
    -repair_clock_nets

# The tree builder may still split a configuration leaf. Its buffers are
# taken out again so that each leaf buffer drives its own sinks. Note that
# remove_buffers with no matching name strips every buffer, so it gets
# exact names only.
set split_buffers {}
set nets [get_nets u_config.clock_leaf*]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            if {[get_property $load is_register_clock]} continue
            set buffer [get_cells -of_objects $load]
            set output [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
            # Dummy loads of the tree builder drive nothing and stay
            if {$output eq "NULL" || ![llength $output]} continue
            lappend split_buffers [get_full_name $buffer]
            lappend next $output
        }
    }
    set nets $next
}
if {[llength $split_buffers]} { remove_buffers {*}[lsort -unique $split_buffers] }

# ---- Clock port buffer ------------------------------------------------------
# The outside driver of clk is weak and the root of the tree stands far from
# the pin, so a strong buffer at the pin drives that wire.
set clock_port [$block findBTerm clk]
set clock_loads [get_pins -of_objects [get_nets [[$clock_port getNet] getName]] -filter "direction == input"]
lassign [$clock_port getFirstPinLocation] found pin_x pin_y
insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $clock_loads \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu) + 20.0}]] \
    -buffer_name clkbuf_port -net_name clk_port
detailed_placement

# ---- Port budgets from the built tree ---------------------------------------
read_constraints 1
estimate_parasitics -placement
report_clock_tree 5_cts_before_repair

# ---- Timing repair ----------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

# ---- Reports ----------------------------------------------------------------
estimate_parasitics -placement
report_clock_tree 5_cts
report_timing_summary 5_cts
report_hold_summary 5_cts
save_stage 5_cts
