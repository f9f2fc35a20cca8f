# ============================================================================
# route_close.tcl  Closing ECO on the routed database of stepping A0
# ============================================================================
# Release 1.1 signed off A0 at -0.091 ns on 7 endpoints after three repair
# rounds inside detailed routing. Its worst paths (runs/rel11, worst setup
# excerpt, and the paths read on its final database) carry series chains of
# sg13g2_buf_2 that the resizer strung on short nets: rebuffer9464 to
# rebuffer9467 on the path into u_staging.credits[0] drive 3 to 4 fF each and
# add 0.41 ns, rebuffer9457 and rebuffer9458 on the path into
# u_input.s_axis_tready add 0.33 ns, while the hold slack through them is
# 0.78 ns. Further repair rounds size around such chains instead of removing
# them. Each round here removes the delay-only buffers on failing paths that
# the hold slack allows, sizes the rest, and routes the changed nets again.

source $::env(FLOW_DIR)/common.tcl
load_stage $build/5_2_route.odb 1
set_dont_use $resizer_dont_use
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A buffer on a failing setup path counts as a delay-only buffer when it
# drives one load within close_buffer_span um and its removal keeps the hold
# slack through it above the hold margin. Its delay at the slow corner stands
# for the hold slack that its removal costs, which overstates the fast
# corner's delay.
proc delay_only_buffers {} {
    # The paths are read from the timing report: walking the path objects
    # (the points property) crashed OpenROAD 26Q2 in PathExpanded on this
    # database. Each data line of a path gives its pin, master and arrival;
    # the capture clock's lines come after "data arrival time".
    sta::redirect_string_begin
    report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0.0 -fields {input_pins} -digits 4
    set text [sta::redirect_string_end]
    set paths {}
    set points {}
    set data 0
    foreach line [split $text \n] {
        if {[string match "Startpoint:*" $line]} {
            set points {}
            set data 1
        } elseif {[string match "*data arrival time*" $line]} {
            if {$data} { lappend paths $points }
            set data 0
        } elseif {$data && [regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$} $line -> arrival pin master]} {
            lappend points [list $pin $master $arrival]
        }
    }
    if {[sta::worst_slack -max] < 0 && ![llength $paths]} { error "no failing path read from the timing report" }
    set chosen [dict create]
    foreach points $paths {
        set removed 0.0
        set input_arrival ""
        foreach point $points {
            lassign $point pin master arrival
            if {![string match $::close_buffer_pattern $master]} {
                set input_arrival ""
                continue
            }
            if {[string match */A $pin]} {
                set input_arrival $arrival
                continue
            }
            if {$input_arrival eq "" || ![string match */X $pin]} continue
            set cell [get_cells [file dirname $pin]]
            set pin [get_pins $pin]
            set name [get_full_name $cell]
            set delay [expr {$arrival - $input_arrival}]
            if {[dict exists $chosen $name]} {
                set removed [expr {$removed + $delay}]
                continue
            }
            set inst [$::block findInst $name]
            if {[$inst isDoNotTouch]} continue
            set net [[$inst findITerm X] getNet]
            if {[$net getSigType] eq "CLOCK"} continue
            set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
            if {[llength $loads] != 1 || [llength [$net getBTerms]]} continue
            lassign [[lindex $loads 0] getAvgXY] found x1 y1
            lassign [[$inst findITerm X] getAvgXY] found x0 y0
            if {abs($x1 - $x0) + abs($y1 - $y0) > $::close_buffer_span * $::dbu} continue
            set hold [get_property $pin slack_min]
            if {$hold - $removed - $delay < $::hold_margin} continue
            dict set chosen $name $delay
            set removed [expr {$removed + $delay}]
        }
    }
    return [dict keys $chosen]
}

set round 0
set total_removed 0
while {1} {
    extract_to_spef 5_3_close
    report_timing_summary 5_3_close_round$round
    report_hold_summary 5_3_close_round$round
    set setup [sta::worst_slack -max]
    set hold  [sta::worst_slack -min]
    puts [format "closing round %d: setup %.3f ns, hold %.3f ns" $round $setup $hold]
    if {($setup >= 0 && $hold >= 0) || $round == $close_rounds} break
    incr round
    global_route -start_incremental

    set start_cells [dict create]
    foreach inst [$block getInsts] {
        dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    # The nets on both sides of a removed buffer merge into one, which keeps
    # one of the two names.
    set touched {}
    set names [delay_only_buffers]
    foreach name $names {
        foreach pin {A X} { lappend touched [[[$block findInst $name] findITerm $pin] getNet] }
    }
    set touched [lmap net $touched { $net getName }]
    puts "closing round $round: [llength $names] delay-only buffers removed: $names"
    incr total_removed [llength $names]
    # remove_buffers with no argument strips every buffer, the clock tree too
    if {[llength $names]} { remove_buffers {*}$names }

    if {[catch {
        repair_timing -setup -setup_margin $setup_margin -sequence sizeup,swap -repair_tns 100
        repair_timing -hold -hold_margin $hold_margin
    } message]} { puts "closing round $round: repair stopped: $message" }
    detailed_placement
    check_placement
    global_connect

    # Every net with a removed, changed, new or moved cell is routed again.
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] eq [$inst getLocation]
            && [lindex [dict get $start_cells $name] 1] eq [[$inst getMaster] getName]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { lappend touched [[$iterm getNet] getName] }
        }
    }
    set rerouted [destroy_net_wires $touched]
    puts "closing round $round: $rerouted nets routed again"
    global_route -end_incremental
    detailed_route -droute_end_iter $route_iterations -verbose 1 -output_drc $reports/5_3_close_drc.rpt
}

# ---- Antennas and checks -------------------------------------------------------
set route_args [list -droute_end_iter $route_iterations -verbose 1 -output_drc $reports/5_3_close_drc.rpt]
set rounds [repair_antenna_rounds $route_args]
# With no closing round run, the router has written no report.
set markers 0
if {[file exists $reports/5_3_close_drc.rpt]} { set markers [route_markers $reports/5_3_close_drc.rpt] }
set antennas [check_antennas]
set handle [open $reports/5_3_close.rpt w]
puts $handle [format "%-24s %8d" "closing rounds" $round]
puts $handle [format "%-24s %8d" "buffers removed" $total_removed]
puts $handle [format "%-24s %8.3f" "setup slack (ns)" $setup]
puts $handle [format "%-24s %8.3f" "hold slack (ns)" $hold]
puts $handle [format "%-24s %8d" "router violations" $markers]
puts $handle [format "%-24s %8d" "antenna violations" $antennas]
puts $handle [format "%-24s %8d" "antenna repair rounds" $rounds]
close $handle
puts [exec cat $reports/5_3_close.rpt]
if {$markers > 0} { error "detailed route left $markers violations" }
if {$antennas > 0} { error "$antennas nets break the antenna rules" }
if {![design_is_routed]} { error "design has unrouted nets" }
save_stage 5_3_close
