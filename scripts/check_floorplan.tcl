# ============================================================================
# check_floorplan.tcl  Floorplan, constraint and scan rules of a placed block
# ============================================================================

# ---- Limits -----------------------------------------------------------------
# Placement stops near 45% for the 52% freeze target, which still has to take
# the clock tree, hold cells and repair. Above 70% that no longer fits.
set utilization_ceiling   0.70
set config_distance_limit 150.0
set pin_window            150.0
set chain_balance         0.02
set centre_setback_min    100.0

# Rows of the floorplan: unit, row, orientation, column.
set plan_macros {
    u_l0  A  R0  west
    u_s0  A  R0  east
    u_l1  B  MX  west
    u_s1  B  MX  east
    u_l2  C  R0  west
    u_s2  C  R0  east
    u_l3  D  MX  west
    u_s3  D  MX  east
}

set failures 0
set checked  0

proc verdict {rule passed detail} {
    incr ::checked
    if {$passed} {
        puts "PASS $rule: $detail"
    } else {
        puts "FAIL $rule: $detail"
        incr ::failures
    }
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# ---- Session ----------------------------------------------------------------
source $::env(FLOW_DIR)/kit.tcl
source $::env(SETTINGS)

define_corners slow fast
foreach corner {slow fast} {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_db $::env(DATABASE)

# Every query of the SDC that finds nothing is counted.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::original_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [uplevel 1 [list ::original_COMMAND {*}$args]]
        if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "COMMAND $args" }
        return $found
    }]
}
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::original_$command ::$command
}

if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
    puts "NOTE damage: $::env(DAMAGE)"
    source $::env(DAMAGE)
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} { lappend macros $inst }
}

# ---- Constraints ------------------------------------------------------------
verdict sdc_matches [expr {![llength $unmatched]}] \
    "[llength $unmatched] queries match nothing [lrange $unmatched 0 4]"

set clean [check_setup -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops]
verdict constrained [expr {$clean == 1}] "check_setup reports [expr {$clean == 1 ? "nothing" : "problems (see above)"}]"

# ---- Macros -----------------------------------------------------------------
set problems {}
if {[llength $macros] != 8} { lappend problems "[llength $macros] SRAMs, expected 8" }
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "$name is [$inst getPlacementStatus]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % 5 || $y % 5} { lappend problems "$name is off the 5 nm grid" }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend problems "$name overlaps [$other getName]"
        }
    }
}
verdict macros_legal [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "8 SRAMs inside the core, on grid, apart"}]

proc macro_of {unit} {
    foreach inst $::macros {
        if {[string match "*.$unit.u_macro" [$inst getName]]} { return $inst }
    }
    return ""
}

set problems {}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach {unit row orientation column} $plan_macros {
    set inst [macro_of $unit]
    if {$inst eq ""} { lappend problems "no SRAM for $unit"; continue }
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation} { lappend problems "$unit is [$inst getOrient], not $orientation" }
    switch $row {
        A { set ok [expr {[$box yMax] == [$core yMax]}] }
        B { set ok [expr {abs([$box yMin] - $middle) < 10 * $dbu}] }
        C { set ok [expr {abs([$box yMax] - $middle) < 10 * $dbu}] }
        D { set ok [expr {[$box yMin] == [$core yMin]}] }
    }
    if {!$ok} { lappend problems "$unit is not in row $row" }
    set west_gap [expr {[microns [expr {[$box xMin] - [$core xMin]}]]}]
    set east_gap [expr {[microns [expr {[$core xMax] - [$box xMax]}]]}]
    if {$column eq "west" && $west_gap > $east_gap} { lappend problems "$unit is not at the west end" }
    if {$column eq "east" && $east_gap > $west_gap} { lappend problems "$unit is not at the east end" }
    if {$row in {B C}} {
        set setback [expr {$column eq "west" ? $west_gap : $east_gap}]
        if {$setback < $centre_setback_min} { lappend problems "$unit stands [format %.1f $setback] um from its edge" }
    }
}
foreach {upper lower} {u_l1 u_l2 u_s1 u_s2} {
    set a [macro_of $upper]
    set b [macro_of $lower]
    if {$a ne "" && $b ne "" && [[$a getBBox] yMin] != [[$b getBBox] yMax]} {
        lappend problems "$upper and $lower are not back to back"
    }
}
verdict macro_rows [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "rows A to D as planned, pins facing logic"}]

# ---- Keep-outs --------------------------------------------------------------
set problems {}
set halo_dbu [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} { lappend problems "[$inst getName] has no halo"; continue }
    if {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) < $halo_dbu} {
        lappend problems "[$inst getName] has a halo under $macro_halo um"
    }
}
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend soft [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc covered {x1 y1 x2 y2} {
    foreach area $::soft {
        lassign $area bx1 by1 bx2 by2
        if {$bx1 <= $x1 && $by1 <= $y1 && $bx2 >= $x2 && $by2 >= $y2} { return 1 }
    }
    return 0
}
set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set edges [list \
    [list [$core xMin] [$core yMin] [$core xMin] [$core yMax]] \
    [list [$core xMax] [$core yMin] [$core xMax] [$core yMax]] \
    [list [$core xMin] [$core yMin] [$core xMax] [$core yMin]] \
    [list [$core xMin] [$core yMax] [$core xMax] [$core yMax]]]
set limit [expr {$channel_limit * $dbu}]
set narrow 0
foreach a [concat $boxes $edges] {
    lassign $a ax1 ay1 ax2 ay2
    foreach b [concat $boxes $edges] {
        if {$a eq $b || ($a in $edges && $b in $edges)} continue
        lassign $b bx1 by1 bx2 by2
        set low  [expr {max($ay1, $by1)}]
        set high [expr {min($ay2, $by2)}]
        set gap  [expr {$bx1 - $ax2}]
        if {$high > $low && $gap > 0 && $gap < $limit} {
            incr narrow
            if {![covered $ax2 $low $bx1 $high]} { lappend problems "open channel of [format %.1f [microns $gap]] um at x [format %.1f [microns $ax2]]" }
        }
        set low  [expr {max($ax1, $bx1)}]
        set high [expr {min($ax2, $bx2)}]
        set gap  [expr {$by1 - $ay2}]
        if {$high > $low && $gap > 0 && $gap < $limit} {
            incr narrow
            if {![covered $low $ay2 $high $by1]} { lappend problems "open channel of [format %.1f [microns $gap]] um at y [format %.1f [microns $ay2]]" }
        }
    }
}
verdict keep_outs [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : \
    "halos of $macro_halo um on 8 SRAMs, $narrow channels under $channel_limit um, [llength $soft] soft blockages"}]

# ---- Pins -------------------------------------------------------------------
set corridor_west [$core xMin]
set corridor_east [$core xMax]
foreach {unit row orientation column} $plan_macros {
    set inst [macro_of $unit]
    if {$inst eq "" || $row ni {B C}} continue
    set box [$inst getBBox]
    if {$column eq "west"} {
        set corridor_west [expr {max($corridor_west, [$box xMax])}]
    } else {
        set corridor_east [expr {min($corridor_east, [$box xMin])}]
    }
}
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set window [expr {$pin_window * $dbu}]
set problems {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr counted
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend problems "$name has no pin"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] <= [$die xMin]} {
        set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
    } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
    } else {
        set edge inside
    }
    if {[string match s_axis_* $name]} {
        set wanted west
    } elseif {[string match m_axis_* $name]} {
        set wanted east
    } else {
        set wanted south
    }
    if {$edge ne $wanted} { lappend problems "$name on the $edge edge, not $wanted"; continue }
    if {$wanted in {west east} && abs($y - $die_middle) > $window} {
        lappend problems "$name [format %.1f [microns [expr {$y - $die_middle}]]] um from mid-height"
    }
    if {$wanted eq "south" && ($x < $corridor_west || $x > $corridor_east)} {
        lappend problems "$name outside the corridor"
    }
}
if {$counted != 205} { lappend problems "$counted signal ports, expected 205" }
verdict pin_sides [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : \
    "$counted ports on their planned edges"}]

# ---- Routing layers ---------------------------------------------------------
set problems {}
set ceiling [[$tech findLayer TopMetal1] getRoutingLevel]
foreach {kind layers} [list signal $signal_layers clock $clock_layers] {
    foreach name $layers {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} { lappend problems "$kind layer $name unknown"; continue }
        if {[$layer getRoutingLevel] > $ceiling} { lappend problems "$kind layers reach $name" }
    }
}
if {[$block getMaxRoutingLayer] > $ceiling} { lappend problems "the database routes up to level [$block getMaxRoutingLayer]" }
set top [$tech findLayer TopMetal2]
if {[$block findTrackGrid $top] ne "NULL"} { lappend problems "TopMetal2 has tracks" }
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape getTechLayer] eq $top} { lappend problems "[$net getName] has TopMetal2 shapes"; break }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $top} { lappend problems "[$bterm getName] has a TopMetal2 pin" }
        }
    }
}
verdict routing_layers [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lsort -unique $problems] "; "] : \
    "signals [join $signal_layers -], clock [join $clock_layers -], nothing on TopMetal2"}]

# ---- Utilization ------------------------------------------------------------
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area  [expr {double([$core dx]) * [$core dy]}]
set used [expr {($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {$used <= $utilization_ceiling}] [format "%.1f%% of the core (cells %.0f um2, SRAMs %.0f um2, ceiling %.0f%%)" \
    [expr {100 * $used}] [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {100 * $utilization_ceiling}]]

# ---- Configuration beside the selector ---------------------------------------
proc centroid {pattern} {
    set count 0
    set sx 0.0
    set sy 0.0
    foreach inst [$::block getInsts] {
        if {![string match $pattern [$inst getName]] || ![$inst isPlaced]} continue
        lassign [$inst getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr count
    }
    if {!$count} { return {} }
    return [list [expr {$sx / $count}] [expr {$sy / $count}] $count]
}
set config   [centroid u_config.*]
set selector [centroid u_selector.*]
if {![llength $config] || ![llength $selector]} {
    verdict config_near_selector 0 "no placed cells of u_config or u_selector"
} else {
    lassign $config cx cy count
    lassign $selector sx sy
    set distance [microns [expr {hypot($cx - $sx, $cy - $sy)}]]
    set inside [expr {$cx >= $corridor_west && $cx <= $corridor_east}]
    verdict config_near_selector [expr {$inside && $distance <= $config_distance_limit}] \
        [format "%d cells of u_config, centroid %.1f um from the selector's, %s the corridor" $count $distance \
            [expr {$inside ? "inside" : "outside"}]]
}

# ---- Clock gate test enables ------------------------------------------------
# Follows a net back through buffers to the port or cell that drives it.
proc source_of {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return [list none ""] }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return [list pin $driver] }
        set net [[$inst findITerm A] getNet]
    }
    return [list none ""]
}

set gates 0
set problems {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_cell} continue
    incr gates
    lassign [source_of [[$inst findITerm SCE] getNet]] kind name
    if {$kind ne "port" || $name ne "scan_en"} { lappend problems "[$inst getName] SCE not on scan_en" }
}
if {!$gates} { lappend problems "no $gate_cell found" }
verdict gate_test_enable [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : \
    "SCE of all $gates clock gates on scan_en"}]

# ---- Supplies ---------------------------------------------------------------
set problems {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend problems "$net: $message" }
}
verdict supplies [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : \
    "every supply pin on VDD or VSS, both grids connected"}]

# ---- Scan chains ------------------------------------------------------------
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] 0 }
}
set problems {}
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} { lappend problems "no scan_out\[$chain\]"; continue }
    lassign [source_of [$port getNet]] kind driver
    set length 0
    set last ""
    while {$kind eq "pin"} {
        set inst [$driver getInst]
        if {![dict exists $scan_flops [$inst getName]] || [[$driver getMTerm] getName] ne "Q"} break
        if {[dict get $scan_flops [$inst getName]]} { lappend problems "[$inst getName] is in two chains"; break }
        dict set scan_flops [$inst getName] 1
        if {$last eq ""} { set last $inst }
        incr length
        lassign [source_of [[$inst findITerm SCD] getNet]] kind driver
    }
    if {$kind ne "port" || $driver ne "scan_in\[$chain\]"} {
        lappend problems "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
    }
    if {$last ne "" && [string match u_reset_sync.* [$last getName]]} {
        set data [[$last findITerm D] getNet]
        foreach iterm [$data getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                lappend problems "chain $chain ends on the reset synchronizer's first stage"
            }
        }
    }
    lappend lengths $length
}
set loose [llength [lsearch -all [dict values $scan_flops] 0]]
if {$loose} { lappend problems "$loose scan flops in no chain" }
if {[llength $lengths]} {
    set longest  [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest == 0 || ($longest - $shortest) > $chain_balance * $longest} {
        lappend problems "chain lengths $shortest to $longest"
    }
}
verdict scan_chains [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : \
    "$scan_chain_count chains of [join $lengths /] flops"}]

# ---- Verdict ----------------------------------------------------------------
puts "check_floorplan: $checked rules, $failures failed"
exit [expr {$failures ? 1 : 0}]
