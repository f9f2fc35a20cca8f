# ============================================================================
# check_config_leaves.tcl  Room on the configuration gate's clock leaves
# ============================================================================

source [file join [file dirname [info script]] session.tcl]

set sdc $::env(TIMING_SDC)
open_session slow $sdc
set context [list constraints "$sdc, fanout limits from Liberty and the SDC"]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [[sta::sta_to_db_inst $inst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# ---- Leaf nets --------------------------------------------------------------
# A leaf is a net that clocks a register of fmc_config, or any net driven by
# one of the leaf buffers that the clock tree stage inserts.
set leaves    {}
set registers 0
foreach pin [all_registers -clock_pins] {
    if {![string match u_config.* [get_full_name $pin]]} continue
    incr registers
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} { dict set leaves [get_full_name $net] 1 }
}
foreach buffer [get_cells -quiet u_config.clock_leaf_*] {
    foreach net [get_nets -quiet -of_objects [get_pins -of_objects $buffer -filter "direction == output"]] {
        dict set leaves [get_full_name $net] 1
    }
}

# Fanout limit and load count of a net's driver, from the tool's own check
proc fanout_of {net} {
    set text [report_text { report_check_types -max_fanout -verbose -net [get_nets $net] }]
    set limit ""
    set fanout ""
    foreach line [split $text "\n"] {
        set line [string trimright $line]
        if {$line eq "" || $line eq "max fanout" || [regexp {^Pin \S+$} $line] || [regexp {^-+$} $line]} continue
        if {[regexp {^max fanout\s+(\d+(?:\.\d+)?)$} $line -> limit]} continue
        if {[regexp {^fanout\s+(\d+)$} $line -> fanout]} continue
        # The slack of a fanout one over its limit prints without a figure
        if {[regexp {^Slack\s+(?:-?\d+(?:\.\d+)? )?\((MET|VIOLATED)\)$} $line]} continue
        error "unparsed line in the fanout report of $net: '$line'"
    }
    if {$limit eq "" || $fanout eq ""} { error "no fanout limit reported for $net" }
    return [list [expr {int($limit)}] $fanout]
}

# ---- Selector and corridor --------------------------------------------------
set sx 0.0
set sy 0.0
set selector_cells 0
foreach cell [get_cells -quiet u_selector.*] {
    lassign [centre $cell] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    incr selector_cells
}
if {!$selector_cells} { error "no cells of u_selector" }
set sx [expr {$sx / $selector_cells}]
set sy [expr {$sy / $selector_cells}]

# The corridor runs between the line-buffer and the staging columns of the
# centre rows. The placement region of the selector and fmc_config is
# reported beside it.
set core [$block getCoreArea]
set corridor_west [expr {[$core xMin] / double($dbu)}]
set corridor_east [expr {[$core xMax] / double($dbu)}]
set columns 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin] || [$box yMax] == [$core yMax]} continue
    if {[string match *u_line_buffer.* [$inst getName]]} {
        set corridor_west [expr {max($corridor_west, [$box xMax] / double($dbu))}]
    } else {
        set corridor_east [expr {min($corridor_east, [$box xMin] / double($dbu))}]
    }
    incr columns
}
if {!$columns} { error "no SRAMs in the centre rows to bound the corridor" }

set region {}
set found [$block findRegion corridor]
if {$found ne "NULL"} {
    foreach box [$found getBoundaries] {
        lappend region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
    }
}

proc in_region {x y} {
    foreach box $::region {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 1 }
    }
    return 0
}

# ---- Leaves -----------------------------------------------------------------
set rows       {}
set largest    0
set roomy      0
set beside     {}
foreach net [dict keys $leaves] {
    set drivers [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $drivers] != 1} { error "leaf net $net has [llength $drivers] drivers" }
    set driver [get_cells -of_objects $drivers]
    set sinks  [llength [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"]]
    lassign [fanout_of $net] limit fanout
    set free   [expr {$limit - $fanout}]
    lassign [centre $driver] x y
    set distance [expr {hypot($x - $sx, $y - $sy)}]
    set inside [expr {$x >= $corridor_west && $x <= $corridor_east}]
    set largest [expr {max($largest, $sinks)}]
    if {$free >= $eco_loads_per_leaf} {
        incr roomy
        if {$inside && $distance <= $leaf_distance_limit} { lappend beside $net }
    }
    lappend rows [list $net [get_full_name $driver] $sinks $limit $free $x $y $distance \
        [expr {$inside ? "yes" : "no"}] [expr {[in_region $x $y] ? "yes" : "no"}]]
}

verdict leaves_found [expr {$registers > 0 && [dict size $leaves] > 0}] [dict size $leaves] "at least 1" \
    "$registers registers of u_config on [dict size $leaves] leaf nets"
verdict leaf_sinks [expr {[dict size $leaves] && $largest <= $leaf_sink_limit}] $largest $leaf_sink_limit \
    "largest leaf carries $largest sinks, limit $leaf_sink_limit"
# A0 keeps room for ECO-1's flops beside the selector. B0 has used it: its
# new registers must hang on the leaf buffers that A0 built, and no leaf may
# pass its fanout limit.
if {$leaf_stepping eq "A0"} {
    verdict leaf_room [expr {$roomy >= $eco_leaf_count}] $roomy "at least $eco_leaf_count" \
        "$roomy leaves with $eco_loads_per_leaf or more free loads under the fanout limit"
    verdict leaves_beside_selector [expr {[llength $beside] >= $eco_leaf_count}] [llength $beside] "at least $eco_leaf_count" \
        [format "%d roomy leaves in the corridor and within %.0f um of the selector %s" [llength $beside] $leaf_distance_limit [lrange $beside 0 3]]
} elseif {$leaf_stepping eq "B0"} {
    set over [lmap row $rows { if {[lindex $row 4] >= 0} continue; lindex $row 0 }]
    verdict leaf_fanout [expr {[llength $rows] && ![llength $over]}] [llength $over] 0 \
        "[llength $over] leaves over their fanout limit [lrange $over 0 3]"
    set on_leaf 0
    set off_leaf {}
    set eco_pins [lsearch -all -inline [lmap pin [all_registers -clock_pins] { get_full_name $pin }] $eco_register_pattern]
    foreach name $eco_pins {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
        if {[llength $driver] == 1 && [string match u_config.clock_leaf_* [get_full_name [get_cells -of_objects $driver]]]} {
            incr on_leaf
        } else {
            lappend off_leaf $name
        }
    }
    verdict eco_registers_on_leaves [expr {[llength $eco_pins] == $eco_register_count && ![llength $off_leaf]}] \
        "$on_leaf of [llength $eco_pins]" "$eco_register_count of $eco_register_count" \
        "[llength $eco_pins] registers match $eco_register_pattern, $on_leaf on A0's leaf buffers, off them: [lrange $off_leaf 0 3]"
} else {
    error "leaf_stepping must be A0 or B0, not '$leaf_stepping'"
}

# ---- Tables -----------------------------------------------------------------
line ""
line [format "Selector centroid (%.1f, %.1f) um over %d cells" $sx $sy $selector_cells]
line [format "Corridor from x %.1f to %.1f um" $corridor_west $corridor_east]
foreach box $region { line [format "Placement region (%.1f, %.1f) to (%.1f, %.1f) um" {*}$box] }
line ""
line "Leaves of the configuration gate"
line "  %-28s %-28s %5s %5s %5s %9s %9s %10s %8s %6s" Net Driver Sinks Limit Free "X (um)" "Y (um)" "Dist (um)" Corridor Region
foreach row [lsort -real -index 7 $rows] {
    line "  %-28s %-28s %5d %5d %5d %9.1f %9.1f %10.1f %8s %6s" {*}$row
}

write_report check_config_leaves "Configuration clock leaves of [$block getName]"
