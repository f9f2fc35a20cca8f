# ============================================================================
# route_close.tcl  Closing ECO on the routed database of either stepping
# ============================================================================
# Release 1.2 signed off A0 at -0.085 ns on 9 endpoints after four repair
# rounds inside detailed routing. Its worst paths (runs/rel12, worst setup
# excerpt) run through the palette trial of lane 1 and carry a drive-2
# repair buffer on a 4 fF net (rebuffer9667, 0.24 ns) and two drive-2 fanout
# buffers in series (fanout2710 and fanout2708, 0.35 and 0.28 ns). The rounds
# inside detailed routing re-extract and reroute the whole design each time,
# so their figures move by up to 0.1 ns a round on nets that no repair
# touched.
#
# This stage makes one closing change on the routed database, timed on the
# extraction that the routing stage wrote after its last change (its SPEF,
# one per corner): it removes the delay-only buffers of failing paths where
# the hold slack allows, sizes and swaps cells on the failing paths, holds
# every other cell in place, and routes only the changed nets again. It does
# not extract in its own session: in trial t18 a read-back routed database
# that had been extracted in the session stopped the router with DRT-1010.
# The finishing stage extracts the result.

source $::env(FLOW_DIR)/common.tcl
load_stage $build/5_2_route.odb 1
set_dont_use $resizer_dont_use
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach corner {slow fast} {
    set spef $build/5_2_route_$corner.spef
    if {![file exists $spef]} { error "no $spef from the routing stage" }
    read_spef -corner $corner $spef
}

# ---- ECO allowance ----------------------------------------------------------------
# In an ECO build (ECO_START set) the stage works on the ECO's routed database
# and keeps the stepping's allowance: a round is kept only while the cells
# added to or moved from the ECO's start database number at most
# eco_cell_limit. The count takes every instance that the start database
# lacks and every one whose place differs; a removed cell is not counted.
# Antenna diodes are left out, like fill, as the sign-off's cells_added
# leaves them out: release 1.5's B0 stood at 298 by this stage's count and
# at 287 by the sign-off's, and the 11 between were its diodes. Trial t34
# then stopped at 301 to 303 with them, at 290 without.
set eco_start_places {}
if {[info exists ::env(ECO_START)] && $::env(ECO_START) ne ""} {
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $::env(ECO_START)
    set eco_start_places [dict create]
    foreach inst [[[$start_db getChip] getBlock] getInsts] {
        dict set eco_start_places [$inst getName] [$inst getLocation]
    }
    puts "closing: ECO allowance of $eco_cell_limit cells against $::env(ECO_START)"
}

proc eco_disturbance {} {
    if {![llength $::eco_start_places]} { return 0 }
    set count 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
        set name [$inst getName]
        if {![dict exists $::eco_start_places $name] || [dict get $::eco_start_places $name] ne [$inst getLocation]} {
            incr count
        }
    }
    return $count
}

# A buffer on a failing setup path counts as a delay-only buffer when it
# drives one load within close_buffer_span um and its removal keeps the hold
# slack through it above the hold margin. Its delay at the slow corner stands
# for the hold slack that its removal costs, which overstates the fast
# corner's delay.
# The failing setup paths as lists of {pin master arrival}, one per
# endpoint. The paths are read from the timing report: walking the path
# objects (the points property) crashed OpenROAD 26Q2 in PathExpanded on this
# database in trial t18. Each data line of a path gives its pin, master and
# arrival; the capture clock's lines come after "data arrival time".
proc failing_paths {limit} {
    sta::redirect_string_begin
    report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $limit -fields {input_pins} -digits 4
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
    if {[sta::worst_slack -max] < $limit && ![llength $paths]} { error "no failing path read from the timing report" }
    return $paths
}

proc delay_only_buffers {} {
    set chosen [dict create]
    foreach points [failing_paths 0.0] {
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
            # No two chosen buffers touch: remove_buffers on two in series
            # stopped release 1.9's A0 with GRT-0703 (rebuffer9497 driving
            # rebuffer9496).
            if {[dict exists $chosen [[[lindex $loads 0] getInst] getName]]} continue
            set driven_by {}
            foreach iterm [[[$inst findITerm A] getNet] getITerms] {
                if {[$iterm isOutputSignal]} { lappend driven_by [[$iterm getInst] getName] }
            }
            if {[llength [lmap driver $driven_by { if {[dict exists $chosen $driver]} { set driver } else continue }]]} continue
            set hold [get_property $pin slack_min]
            if {$hold - $removed - $delay < $::hold_margin} continue
            dict set chosen $name $delay
            set removed [expr {$removed + $delay}]
        }
    }
    return [dict keys $chosen]
}

# A gate on a failing path whose output slew passes close_slew ns drives a
# long wire or many loads. It gets a repeater of close_repeater_cell at its
# own place, which takes over all its loads. Buffers and inverters are left
# to sizing. The repeaters are placed by this rule, not by a timing trial in
# the session: after insert_buffer the gate's net keeps the extracted
# parasitics of the whole old wire until it is extracted again (trial t22
# read 54 fF on a net from the gate to its repeater beside it), so a trial
# would judge it on the old wire. The next round's extraction times it. The
# resizer's own buffering cannot serve here: on the read-back routed database
# it stops with RSZ-0074 (no tree from the global routes, trial t21), and its
# buffer removal crashed in estimateSlewsAfterBufferRemoval (trial t21).
proc add_repeaters {} {
    set done [dict create]
    set added {}
    foreach points [failing_paths $::close_setup_margin] {
        foreach point $points {
            lassign $point pin master
            if {[dict exists $done $pin]} continue
            dict set done $pin 1
            if {[string match $::close_buffer_pattern $master] || [string match sg13g2_inv_* $master]} continue
            # Bus brackets stand escaped in the database and in STA patterns
            set pin [string map {[ \\[ ] \\]} $pin]
            set inst [$::block findInst [file dirname $pin]]
            if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
            set iterm [$inst findITerm [file tail $pin]]
            if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} continue
            set sta_pin [get_pins $pin]
            set slew [get_property $sta_pin slew_max]
            if {$slew < $::close_slew} continue
            set loads {}
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} continue
                lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
            }
            lassign [$iterm getAvgXY] found x y
            insert_buffer -buffer_cell $::close_repeater_cell \
                -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
                -load_pins $loads -buffer_name close_repeater -net_name close_repeater
            set repeater [[lindex [lmap load [[$iterm getNet] getITerms] { if {[$load isOutputSignal]} continue; set load }] 0] getInst]
            puts [format "closing: repeater %s at %s (%s, %.3f ns slew)" [$repeater getName] $pin $master $slew]
            lappend added [$repeater getName]
        }
    }
    return $added
}

# ---- Rounds ---------------------------------------------------------------------
# Each round changes the design on the latest extraction, routes the changed
# nets, saves the database and has it extracted in a session of its own
# (flow/extract.tcl), whose SPEF the next round and the round's figures read.
# The stage keeps the round with the best extracted setup slack whose hold
# slack stays at or above the start's; the routing stage's own database
# stands as round 0.
proc round_figures {name} {
    report_timing_summary $name
    report_hold_summary $name
    return [list [sta::worst_slack -max] [sta::worst_slack -min]]
}

proc extract_round {name} {
    set ::env(EXTRACT_DB) $::build/$name.odb
    set ::env(EXTRACT_NAME) $name
    exec openroad -no_init -no_splash -exit $::env(FLOW_DIR)/extract.tcl > $::build/logs/${name}_extract.log 2>@1
    foreach corner {slow fast} { read_spef -corner $corner $::build/${name}_$corner.spef }
}

# ---- Clock gates far from their sinks --------------------------------------
# The sign-off holds every clock pin's slew at the typical corner to 150 ps.
# In release 1.9's A0 the locked SRAM diodes pushed two staging capture flops
# 120 um from the clone of the clock gate that drives them, and their clock
# pins read 151.8 ps at typical and 254 ps at slow (the next pins: 141.9 and
# 235 ps). A gate whose sinks read more than close_clock_slew at the slow
# corner moves to its sinks' centre; the round legalizes it and routes its
# nets again.
set close_clock_slew 0.240
proc slow_clock_gates {} {
    set gates {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $::gate_cell} continue
        set output [$inst findITerm GCLK]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set worst 0.0
        set xs {}
        set ys {}
        foreach sink [[$output getNet] getITerms] {
            if {[$sink isOutputSignal]} continue
            # Database names hold their brackets escaped already.
            set pin [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
            lassign [[$sink getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        if {$worst > $::close_clock_slew && [llength $xs]} {
            lappend gates [list $inst [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $worst]
        }
    }
    return $gates
}

# One round: delay-only buffers out, repeaters at weak drivers, sizing, hold
# repair, legalization of the changed cells, and routing of the changed nets.
proc close_round {round} {
    set block $::block
    global_route -start_incremental
    set start_cells [dict create]
    foreach inst [$block getInsts] {
        dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }

    # The nets on both sides of a removed buffer merge into one, which keeps
    # one of the two names.
    # Delay-only buffers are no longer removed. With the locked SRAM diodes,
    # release 1.9's A0 stopped in remove_buffers with GRT-0703 (no routed
    # segment joins the pin position) three times: on three buffers, on two
    # in series, and on two apart (rebuffer9497 and rebuffer9508), none of
    # them on an SRAM net. Repeaters, sizing and hold repair remain.
    set touched {}
    set removed {}
    foreach gate [slow_clock_gates] {
        lassign $gate inst x y slew
        puts [format "closing round %d: clock gate %s moves to its sinks (%.3f ns slew)" $round [$inst getName] $slew]
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
        $inst setPlacementStatus PLACED
    }
    foreach name $removed {
        foreach pin {A X} { lappend touched [[[$block findInst $name] findITerm $pin] getNet] }
    }
    set touched [lmap net $touched { $net getName }]
    puts "closing round $round: [llength $removed] delay-only buffers removed: $removed"
    # remove_buffers with no argument strips every buffer, the clock tree too
    if {[llength $removed]} { remove_buffers {*}$removed }
    set repeaters [add_repeaters]
    puts "closing round $round: [llength $repeaters] repeaters added"

    # A net whose pins change loses its extracted wires and is timed on the
    # placement estimate. Pin swaps are left out: in trial t20 twelve swaps
    # took the in-session slack to +0.005 ns, and the rerouted nets then
    # read -0.095 ns, since the estimate had put a 113 fF net at 90 fF.
    if {[catch {
        repair_timing -setup -setup_margin $::close_setup_margin -sequence $::close_sequence -repair_tns 100
        repair_timing -hold -hold_margin $::hold_margin
    } message]} { puts "closing round $round: repair stopped: $message" }
    puts [format "closing round %d, in session before routing: setup %.3f ns, hold %.3f ns" \
        $round [sta::worst_slack -max] [sta::worst_slack -min]]

    # Only changed cells move: every unchanged cell is locked while the
    # changed ones are legalized, and gets its own status back after.
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 1] eq [[$inst getMaster] getName]
            && [lindex [dict get $start_cells $name] 0] eq [$inst getLocation]} {
            set start_status($name) [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach name [array names start_status] { [$block findInst $name] setPlacementStatus $start_status($name) }
    check_placement
    global_connect

    # Every net with a removed, changed, new or moved cell is routed again.
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] eq [$inst getLocation]
            && [lindex [dict get $start_cells $name] 1] eq [[$inst getMaster] getName]} continue
        incr changed
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { lappend touched [[$iterm getNet] getName] }
        }
    }
    # The resizer has already dropped the wires of the nets whose pins it
    # changed; the rest lose theirs here. Every signal net without wires is
    # routed again.
    destroy_net_wires $touched
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr rerouted }
    }
    puts "closing round $round: $changed cells changed, $rerouted nets routed again"
    global_route -end_incremental
    set drc $::reports/5_3_close_round${round}_drc.rpt
    set route_args [list -droute_end_iter $::route_iterations -verbose 1 -output_drc $drc]
    detailed_route {*}$route_args
    set antenna_rounds [repair_antenna_rounds $route_args]

    # Any marker, unrouted net or antenna violation stops the flow here.
    set markers [route_markers $drc]
    set antennas [check_antennas]
    if {$markers > 0} { error "closing round $round: detailed route left $markers violations" }
    if {$antennas > 0} { error "closing round $round: $antennas nets break the antenna rules" }
    if {![design_is_routed]} { error "closing round $round: design has unrouted nets" }
    return [list [llength $removed] [llength $repeaters] $changed $rerouted $antenna_rounds]
}

lassign [round_figures 5_3_close_round0] setup hold
set start_hold $hold
set disturbance [eco_disturbance]
if {$disturbance > $eco_cell_limit} { error "closing: the ECO's own database has $disturbance cells added or moved, over $eco_cell_limit" }
set rows [list [list 0 $setup $hold 0 0 0 0 0 $disturbance]]
puts [format "closing round 0: setup %.3f ns, hold %.3f ns" $setup $hold]
# Rounds go on until one is kept with setup met: a round can meet setup and
# still not be kept for its hold (release 1.9's first A0 closing round,
# +0.046 ns with hold at 0.079 ns against 0.080 ns).
set gates [llength [slow_clock_gates]]
set best [list 0 $setup $gates]
puts [format "closing round 0: %d clock gates over %.3f ns of sink slew" $gates $close_clock_slew]
for {set round 1} {([lindex $best 1] < 0 || [lindex $best 2] > 0) && $round <= $close_rounds} {incr round} {
    set counts [close_round $round]
    set disturbance [eco_disturbance]
    save_stage 5_3_close_round$round
    extract_round 5_3_close_round$round
    lassign [round_figures 5_3_close_round$round] setup hold
    puts [format "closing round %d: setup %.3f ns, hold %.3f ns (extracted), %d ECO cells" $round $setup $hold $disturbance]
    lappend rows [list $round $setup $hold {*}$counts $disturbance]
    set gates [llength [slow_clock_gates]]
    puts [format "closing round %d: %d clock gates over %.3f ns of sink slew" $round $gates $close_clock_slew]
    # Fewer slow clock gates first, then the better setup.
    if {$hold >= min($start_hold, $hold_margin) && $disturbance <= $eco_cell_limit
        && ($gates < [lindex $best 2] || ($gates == [lindex $best 2] && $setup > [lindex $best 1]))} {
        set best [list $round $setup $gates]
    }
}

# ---- Kept round -------------------------------------------------------------------
# The last column counts the ECO's added and moved cells (0 outside an ECO
# build).
set kept [lindex $best 0]
set handle [open $reports/5_3_close.rpt w]
puts $handle [format "%-6s %10s %10s %8s %10s %8s %8s %8s %8s" round "setup ns" "hold ns" removed repeaters changed rerouted antenna "eco"]
foreach row $rows { puts $handle [format "%-6d %10.3f %10.3f %8d %10d %8d %8d %8d %8d" {*}$row] }
puts $handle "kept round $kept"
close $handle
puts [exec cat $reports/5_3_close.rpt]
set source [expr {$kept == 0 ? "$build/5_2_route.odb" : "$build/5_3_close_round$kept.odb"}]
file copy -force $source $build/5_3_close.odb
# The copy keeps its source's time, which can be older than the stage's key,
# and make would then run the stage again.
file mtime $build/5_3_close.odb [clock seconds]
