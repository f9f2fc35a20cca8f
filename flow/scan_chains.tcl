# ============================================================================
# scan_chains.tcl  Scan chain stitching by placement
# ============================================================================

# The flops are cut into vertical stripes of equal count, one chain each. A
# chain runs north through the west half of its stripe and back south through
# the east half, row band by row band, so it starts and ends near the south
# edge where the scan pins are.
proc stitch_scan_chains {chains band_height report} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set band  [expr {round($band_height * $dbu)}]

    set flops {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
    set total [llength $flops]
    if {$total < $chains} { error "only $total scan flops for $chains chains" }

    set flops [lsort -integer -index 0 $flops]
    set order {}
    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set end [expr {($chain + 1) * $total / $chains}]
        set stripe [lrange $flops $start [expr {$end - 1}]]
        set start $end
        set half [expr {[llength $stripe] / 2}]
        set west [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band increasing]
        set east [serpentine [lrange $stripe $half end] $band decreasing]
        set cells [lmap item [concat $west $east] { lindex $item 2 }]

        lappend order $cells
    }

    # The reset synchronizer's first stage may feed nothing but the second
    # stage, so the second stage follows it in the same chain.
    set first  {}
    set second {}
    foreach cells $order {
        foreach inst $cells {
            if {[is_first_sync_stage $inst]} { set first $inst }
        }
    }
    if {$first ne ""} {
        set second {}
        foreach iterm [[[$first findITerm Q] getNet] getITerms] {
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} { set second [$iterm getInst] }
        }
        if {$second eq ""} { error "no second stage behind [$first getName]" }
        set order [lmap cells $order { lsearch -all -inline -not -exact $cells $second }]
        set order [lmap cells $order {
            set at [lsearch -exact $cells $first]
            if {$at >= 0} { set cells [linsert $cells [expr {$at + 1}] $second] }
            set cells
        }]
    }

    set handle [open $report w]
    puts $handle [format "%-6s %8s  %-40s %s" chain flops first last]
    set chain 0
    foreach cells $order {
        set net [port_net $block "scan_in\[$chain\]"]
        foreach inst $cells {
            set data [$inst findITerm SCD]
            $data disconnect
            $data connect $net
            set net [[$inst findITerm Q] getNet]
        }
        set port [$block findBTerm "scan_out\[$chain\]"]
        $port disconnect
        $port connect $net
        puts $handle [format "%-6d %8d  %-40s %s" $chain [llength $cells] \
            [[lindex $cells 0] getName] [[lindex $cells end] getName]]
        incr chain
    }
    close $handle
}

proc serpentine {flops band direction} {
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {[lindex $flop 1] / $band}] $flop
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "decreasing"} { set keys [lreverse $keys] }
    set result {}
    set forward 1
    foreach key $keys {
        set row [lsort -integer -index 0 [dict get $rows $key]]
        if {!$forward} { set row [lreverse $row] }
        set result [concat $result $row]
        set forward [expr {!$forward}]
    }
    return $result
}

proc port_net {block name} {
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# A first stage samples a constant: its D is driven by a tie cell.
proc is_first_sync_stage {inst} {
    if {![string match u_reset_sync.* [$inst getName]]} { return 0 }
    set net [[$inst findITerm D] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
