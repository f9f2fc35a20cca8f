# ============================================================================
# cts.tcl  Clock tree, timing repair and detailed placement
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage $build/4_place.odb
set_dont_use $resizer_dont_use
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- Leaf gate clones -------------------------------------------------------
# An inferred leaf gate drives registers spread over its unit, and the tree
# below it took four or five buffer levels. Each leaf gate is cloned once for
# every group of a few sinks within a small span, so a clone drives its
# registers directly and the leaf buffers drop out of the insertion delay. The
# group size keeps the clock slew at the registers under 150 ps: groups of
# eight reached 178 ps (run r12).
set gate_master [[ord::get_db] findMaster $gate_cell]
set clones 0
foreach gate [$block getInsts] {
    if {[$gate getMaster] ne $gate_master} continue
    if {[string match *u_clock_gate* [$gate getName]]} continue
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm]
    }
    set groups [split_sinks $sinks $leaf_gate_sinks [expr {round($leaf_gate_span * $dbu)}]]
    foreach group $groups {
        if {$group eq [lindex $groups 0]} {
            set clone $gate
        } else {
            incr clones
            set name [$gate getName]_clone$clones
            set clone [odb::dbInst_create $block $gate_master $name]
            foreach pin {CLK GATE SCE} { [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet] }
            set net [odb::dbNet_create $block ${name}_clock]
            [$clone findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $net
            }
        }
        # Each gate, the original too, stands at the centre of its sinks
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
    }
}
puts "leaf gate clones: $clones"
build_scan_enable_tree
global_connect
detailed_placement

# ---- Configuration leaves ---------------------------------------------------
# Flops added later beside the selector must join existing leaves of the
# configuration gate, so its sinks are cut into leaves of at most four by
# hand. The tree builder is not run on the configuration gate's net.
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

# ---- Trunk ------------------------------------------------------------------
# The tree builder's own root spread over the whole die took eight buffer
# levels to reach the lane gates. The trunk is built here instead: a buffer at
# the clock pin drives a trunk buffer in the corridor at mid-height, which
# feeds one tap beside each unit gate and one tap for the registers, gates and
# SRAMs on the ungated clock.
set clock_net [[$block findBTerm clk] getNet]
lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
set trunk_x [expr {$pin_x / double($dbu)}]
set trunk_y [expr {[[$block getDieArea] yMax] / 2.0 / $dbu}]

set unit_gates {}
foreach gate [$block getInsts] {
    if {[$gate getMaster] ne $gate_master || ![string match *u_clock_gate* [$gate getName]]} continue
    lappend unit_gates $gate
}
set taps {}
foreach gate $unit_gates {
    set unit [lindex [split [$gate getName] .] 0]
    lassign [$gate getLocation] x y
    insert_buffer -buffer_cell $clock_tap_cell -load_pins [get_pins [$gate getName]/CLK] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_tap_$unit -net_name clock_tap_$unit
    lappend taps [get_pins clock_tap_$unit*/A]
}
set ungated [get_pins -of_objects [get_nets [$clock_net getName]] -filter "direction == input"]
set ungated [lmap pin $ungated { if {$pin in $taps} continue; set pin }]
insert_buffer -buffer_cell $clock_tap_cell -load_pins $ungated -location [list $trunk_x $trunk_y] \
    -buffer_name clock_tap_ungated -net_name clock_tap_ungated
insert_buffer -buffer_cell $clock_trunk_cell \
    -load_pins [get_pins -of_objects [get_nets [$clock_net getName]] -filter "direction == input"] \
    -location [list $trunk_x $trunk_y] -buffer_name clock_trunk -net_name clock_trunk
insert_buffer -buffer_cell $clock_trunk_cell \
    -load_pins [get_pins -of_objects [get_nets [$clock_net getName]] -filter "direction == input"] \
    -location [list $trunk_x [expr {$pin_y / double($dbu) + 20.0}]] -buffer_name clock_port -net_name clock_port

# ---- Clock tree -------------------------------------------------------------
# Trees are built below the ungated tap and the lane, line-buffer and staging
# gates. Leaf gate clones and configuration leaves drive their sinks directly.
# Insertion-delay balancing is off, since it padded every level to its slowest
# branch. The branches are balanced afterwards.
set tree_nets [list [get_full_name [get_nets -of_objects [get_pins clock_tap_ungated*/X]]]]
foreach gate $unit_gates {
    if {[string match u_config.* [$gate getName]]} continue
    lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
clock_tree_synthesis -clk_nets [join $tree_nets " "] \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_span \
    -distance_between_buffers $cts_buffer_span \
    -branching_point_buffers_distance $cts_buffer_span \
    -buf_list $clock_buffers \
    -no_insertion_delay \
    -repair_clock_nets

# ---- Fanout repair -----------------------------------------------------------
# The tree builder leaves a few branch buffers with up to 16 loads, over the
# Liberty fanout limit of 8. Their loads are split by position among new
# buffers of at most eight loads each.
foreach buffer [get_cells clkbuf_*] {
    set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] <= $cts_cluster_size} continue
    set places {}
    foreach load $loads {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] x y
        lappend places [list $x $y $load]
    }
    set places [lsort -integer -index 0 $places]
    for {set first 0} {$first < [llength $places]} {incr first $cts_cluster_size} {
        set group [lrange $places $first [expr {$first + $cts_cluster_size - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap place $group { lindex $place 0 }]] / [llength $group] / double($dbu)}]
        set y [expr {[tcl::mathop::+ {*}[lmap place $group { lindex $place 1 }]] / [llength $group] / double($dbu)}]
        insert_buffer -buffer_cell [lindex $clock_buffers end] -location [list $x $y] \
            -load_pins [lmap place $group { lindex $place 2 }] \
            -buffer_name clock_split -net_name clock_split
    }
}

# ---- Leaf buffers of the ungated tree ---------------------------------------
# The tree builder has only sg13g2_buf_16 to choose from, and its leaf
# buffers drive up to eight gate and register clock pins nearby. Below the
# ungated tap the clock never stops: on release 1.1's final database, with its
# idle activity, the 87 leaf buffers of that tree drew 2.36 mW of the 7.49 mW
# idle total, and as sg13g2_buf_8 in place the total fell to 6.48 mW. Those
# leaf buffers are resized before balancing, so that the balance sees their
# delay. The gated trees keep their buffers: they stop in idle.
proc tree_leaf_buffers {net} {
    set leaves {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[get_property $cell ref_name] ni $::clock_buffers} continue
        set child [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        # Dummy loads of the tree builder drive nothing
        if {$child eq "NULL" || ![llength $child]} continue
        set below [tree_leaf_buffers $child]
        set buffers 0
        foreach pin [get_pins -quiet -of_objects $child -filter "direction == input"] {
            if {[get_property [get_cells -of_objects $pin] ref_name] in $::clock_buffers} { incr buffers }
        }
        if {$buffers == 0} { lappend leaves $cell } else { lappend leaves {*}$below }
    }
    return $leaves
}
set ungated_leaves [tree_leaf_buffers [get_nets -of_objects [get_pins clock_tap_ungated*/X]]]
foreach cell $ungated_leaves { replace_cell $cell $ungated_leaf_cell }
puts "ungated tree: [llength $ungated_leaves] leaf buffers resized to $ungated_leaf_cell"
if {![llength $ungated_leaves]} { error "no leaf buffers found below the ungated tap" }

# ---- Branch balancing -------------------------------------------------------
# The tree builder runs without insertion-delay balancing, which padded each
# level of the gated tree to its slowest branch and added up to 2 ns. Early
# subtrees instead get a chain of delay buffers at their root, sized from the
# latest arrival, so every register and SRAM clock pin lands in the window.
proc clock_children {net} {
    set sinks {}
    set nets {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set master [get_property $cell ref_name]
        if {[get_property $load is_register_clock] && $master ne $::gate_cell} {
            lappend sinks $load
            continue
        }
        set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
        if {![llength $output]} continue
        # Dummy loads of the tree builder drive nothing
        set next [get_nets -quiet -of_objects $output]
        if {$next ne "NULL" && [llength $next]} { lappend nets $next }
    }
    return [list $sinks $nets]
}

proc subtree_latest {net} {
    lassign [clock_children $net] sinks nets
    set latest [tcl::mathfunc::max -1.0 {*}[lmap pin $sinks { get_property $pin arrival_max_rise }]]
    foreach child $nets { set latest [expr {max($latest, [subtree_latest $child])}] }
    return $latest
}

# Loads of a net whose whole fanout is early share one chain of buffers, and
# the other branches are searched further down. An early unit gate gets its
# chain below the gate instead, so that the chain stops with its clock.
proc balance_stages {latest} {
    return [expr {int(($::clock_latest - $latest - $::balance_window / 2.0) / $::balance_stage_ns)}]
}

# Each insert_buffer puts the new buffer next to the loads, so the last one
# drives the branch and the others drive one buffer input each.
proc insert_balance_chain {loads stages location} {
    for {set stage 0} {$stage < $stages} {incr stage} {
        incr ::balance_buffers
        set cell [expr {$stage == $stages - 1 ? $::balance_cell : $::balance_delay_cell}]
        insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
            -buffer_name clock_balance_$::balance_buffers -net_name clock_balance_$::balance_buffers
    }
}

proc cell_location {cell} {
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc balance_net {net} {
    set early {}
    set early_latest -1.0
    set late {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        # A unit's tap drives only its unit gate. The gate is judged in its
        # place, so that an early unit gets its chain below the gate.
        if {[string match clock_tap_u_* [get_full_name $cell]]} {
            set tap_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            set gate_pins [get_pins -of_objects $tap_net -filter "direction == input"]
            if {[llength $gate_pins] != 1} { error "tap [get_full_name $cell] drives [llength $gate_pins] pins" }
            set load $gate_pins
            set cell [get_cells -of_objects $load]
        }
        if {[get_property $load is_register_clock] && [get_property $cell ref_name] ne $::gate_cell} {
            set child {}
            set latest [get_property $load arrival_max_rise]
        } else {
            set child [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            if {$child eq "NULL" || ![llength $child]} continue
            set latest [subtree_latest $child]
            if {$latest < 0} continue
        }
        if {$::clock_latest - $latest <= $::balance_window} {
            if {[llength $child]} { lappend late $child }
        } elseif {[string match *u_clock_gate* [get_full_name $cell]]} {
            set stages [balance_stages $latest]
            if {$stages > 0} {
                insert_balance_chain [get_pins -of_objects $child -filter "direction == input"] $stages [cell_location $cell]
            }
        } else {
            lappend early $load
            set early_latest [expr {max($early_latest, $latest)}]
        }
    }
    set stages [balance_stages $early_latest]
    if {[llength $early] && $stages > 0} {
        set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
        insert_balance_chain $early $stages [cell_location $driver]
    }
    foreach child $late { balance_net $child }
}

# Each round is legalized and timed again, since a buffer gives less delay
# than the stage estimate where it drives a light load, and more once
# legalization has moved a chain's stages apart.
set_propagated_clock [all_clocks]
set_wire_rc -clock -resistance [lindex $balance_clock_rc 0] -capacitance [lindex $balance_clock_rc 1]
set balance_buffers 0
for {set round 1} {$round <= $balance_rounds} {incr round} {
    if {$round > 1} { detailed_placement }
    estimate_parasitics -placement
    set clock_latest [tcl::mathfunc::max {*}[lmap pin [all_registers -clock_pins] { get_property $pin arrival_max_rise }]]
    set before $balance_buffers
    balance_net [get_nets -of_objects [get_pins clock_port*/X]]
    puts "balance round $round: latest $clock_latest ns, $balance_buffers buffers"
    if {$balance_buffers == $before} break
}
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
