# ============================================================================
# route_global.tcl  Global routing, repair and antenna repair
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage $build/5_cts.odb 1
set_dont_use $resizer_dont_use

# ---- Layer adjustments ------------------------------------------------------
# Metal2 carries most pin access, so it gets the largest reduction to keep
# the detailed router out of crowded Metal2 gcells.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ---- Diodes at the SRAMs ------------------------------------------------------
# check_antennas sees an SRAM pin only as its LEF states it, but the GDS also
# holds the macro's own wire and gates behind the pin. Release 1.8's GDS broke
# the antenna rule on two address nets when that metal was counted, while
# check_antennas passed. Every SRAM signal input gets one sg13g2_antennanp
# beside its pin, outside the halo on the pin's side, and every cell input
# that an SRAM output drives gets one beside its cell. They are placed after
# the repairs, so that no buffer comes between a diode and its pin.
#
# A diode protects a layer only where that layer joins it. In release 1.9's
# first routing, the diode of L3's A_ADDR[1] stood 3.4 um beside the Metal2
# trunk into the pin, the router joined it through a Metal3 jog, and the
# trunk's 167 um of Metal2 read a ratio of 206.6. So the diode of an input
# that logic drives is locked in the nearest row outside the halo where its
# pin A, which spans the cell's second and third Metal2 tracks, lies under
# the two tracks beside the SRAM pin; later diodes take the next rows out.
# Inputs held by a tie cell, which stands within a few um, and the loads'
# diodes are placed beside their pin or cell and legalized with the rest.
proc place_macro_diodes {report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::antenna_cell]
    if {$master eq "NULL"} { error "no master $::antenna_cell" }
    set width [$master getWidth]
    set height [$master getHeight]
    set halo [expr {round($::macro_halo * $dbu)}]
    set ties [list [lindex $::tie_high 0] [lindex $::tie_low 0]]

    # Rows by their y, with the orientation and site width of each.
    set row_orient [dict create]
    foreach row [$block getRows] {
        lassign [$row getOrigin] row_x row_y
        dict set row_orient $row_y [$row getOrient]
        set site [[$row getSite] getWidth]
    }
    set row_ys [lsort -integer [dict keys $row_orient]]

    set count 0
    set inputs 0
    set aligned 0
    set loads 0
    set taken [dict create]
    foreach sram [$block getInsts] {
        if {![[$sram getMaster] isBlock]} continue
        set box [$sram getBBox]
        foreach iterm [$sram getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set type [[$iterm getMTerm] getIoType]
            set places {}
            if {$type eq "INPUT"} {
                lassign [$iterm getAvgXY] found x y
                if {!$found} { error "no pin shape on [$sram getName]/[[$iterm getMTerm] getName]" }
                set below [expr {$y - [$box yMin] < [$box yMax] - $y}]
                set tied 0
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in $ties} { set tied 1 }
                }
                incr inputs
                if {$tied} {
                    lappend places [list [expr {$x - $width / 2}] \
                        [expr {$below ? [$box yMin] - $halo - $height : [$box yMax] + $halo}] PLACED]
                } else {
                    # Rows outward from the halo on the pin's side.
                    if {$below} {
                        set rows [lsort -integer -decreasing [lmap row_y $row_ys {
                            expr {$row_y + $height <= [$box yMin] - $halo ? $row_y : [continue]} }]]
                    } else {
                        set rows [lmap row_y $row_ys { expr {$row_y >= [$box yMax] + $halo ? $row_y : [continue]} }]
                    }
                    set origin [expr {($x / $site) * $site - $site}]
                    set placed 0
                    foreach row_y [lrange $rows 0 11] {
                        set free 1
                        foreach span [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}] {
                            lassign $span start end
                            if {$origin < $end && $origin + $width > $start} { set free 0; break }
                        }
                        if {!$free} continue
                        dict lappend taken $row_y [list $origin [expr {$origin + $width}]]
                        lappend places [list $origin $row_y LOCKED [dict get $row_orient $row_y]]
                        set placed 1
                        incr aligned
                        break
                    }
                    if {!$placed} { error "no free place in 12 rows for the diode of [$sram getName]/[[$iterm getMTerm] getName]" }
                }
            } elseif {$type eq "OUTPUT"} {
                foreach load [$net getITerms] {
                    if {![$load isInputSignal] || [[$load getInst] getMaster] eq $master} continue
                    if {[[[$load getInst] getMaster] isBlock]} { error "[$net getName] joins two SRAMs" }
                    lassign [[$load getInst] getLocation] x y
                    lappend places [list [expr {$x + [[[$load getInst] getMaster] getWidth]}] $y PLACED]
                    incr loads
                }
            } else {
                error "[$sram getName]/[[$iterm getMTerm] getName] is neither input nor output"
            }
            foreach place $places {
                lassign $place place_x place_y status orient
                set name macro_diode_$count
                if {[$block findNet $name] ne "NULL"} { error "a net is named $name" }
                set diode [odb::dbInst_create $block $master $name]
                if {$orient ne ""} { $diode setOrient $orient }
                $diode setLocation $place_x $place_y
                $diode setPlacementStatus $status
                [$diode findITerm A] connect $net
                incr count
            }
        }
    }
    global_connect
    set handle [open $report w]
    puts $handle [format "%-36s %8d" "SRAM input pins" $inputs]
    puts $handle [format "%-36s %8d" "of them driven by logic (aligned)" $aligned]
    puts $handle [format "%-36s %8d" "cell inputs on SRAM outputs" $loads]
    puts $handle [format "%-36s %8d" "diodes placed" $count]
    close $handle
    if {$count == 0} { error "no SRAM pins found for diodes" }
}

# ---- Global route -----------------------------------------------------------
# global_route stops with an error while any overflow remains.
pin_access
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $reports/5_1_grt_congestion.rpt

# ---- Repair with global-route parasitics ------------------------------------
estimate_parasitics -global_routing
report_timing_summary 5_1_grt_before_repair
# Setup repair with global-route parasitics is slow at this size, so it works
# on the worst paths only and in a bounded number of passes. The tree stage
# does the full repair.
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 0 -max_passes $grt_repair_passes
repair_timing -hold -hold_margin $hold_margin

global_route -start_incremental
place_macro_diodes $reports/5_1_grt_macro_diodes.rpt
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_repair.rpt

# ---- Antennas ---------------------------------------------------------------
# Each round reroutes the repaired nets incrementally, which takes minutes at
# this size. Nets left over are repaired after detailed routing.
repair_antennas $antenna_cell -iterations $grt_antenna_iters -ratio_margin 20
check_placement
global_connect
check_antennas -report_file $reports/5_1_grt_antennas.rpt

# ---- Reports ----------------------------------------------------------------
estimate_parasitics -global_routing
report_timing_summary 5_1_grt
report_hold_summary 5_1_grt
report_clock_tree 5_1_grt
save_stage 5_1_grt
