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
# the repairs, so that no buffer comes between a diode and its pin, and
# legalized with the repaired cells.
proc place_macro_diodes {report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::antenna_cell]
    if {$master eq "NULL"} { error "no master $::antenna_cell" }
    set width [$master getWidth]
    set height [$master getHeight]
    set halo [expr {round($::macro_halo * $dbu)}]
    set count 0
    set inputs 0
    set loads 0
    foreach sram [$block getInsts] {
        if {![[$sram getMaster] isBlock]} continue
        set box [$sram getBBox]
        foreach iterm [$sram getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set type [[$iterm getMTerm] getIoType]
            if {$type eq "INPUT"} {
                lassign [$iterm getAvgXY] found x y
                if {!$found} { error "no pin shape on [$sram getName]/[[$iterm getMTerm] getName]" }
                set below [expr {$y - [$box yMin] < [$box yMax] - $y}]
                set places [list [list [expr {$x - $width / 2}] \
                    [expr {$below ? [$box yMin] - $halo - $height : [$box yMax] + $halo}]]]
                incr inputs
            } elseif {$type eq "OUTPUT"} {
                set places {}
                foreach load [$net getITerms] {
                    if {![$load isInputSignal] || [[$load getInst] getMaster] eq $master} continue
                    if {[[[$load getInst] getMaster] isBlock]} { error "[$net getName] joins two SRAMs" }
                    lassign [[$load getInst] getLocation] x y
                    lappend places [list [expr {$x + [[[$load getInst] getMaster] getWidth]}] $y]
                    incr loads
                }
            } else {
                error "[$sram getName]/[[$iterm getMTerm] getName] is neither input nor output"
            }
            foreach place $places {
                set name macro_diode_$count
                if {[$block findNet $name] ne "NULL"} { error "a net is named $name" }
                set diode [odb::dbInst_create $block $master $name]
                $diode setLocation {*}$place
                $diode setPlacementStatus PLACED
                [$diode findITerm A] connect $net
                incr count
            }
        }
    }
    global_connect
    set handle [open $report w]
    puts $handle [format "%-28s %8d" "SRAM input pins" $inputs]
    puts $handle [format "%-28s %8d" "cell inputs on SRAM outputs" $loads]
    puts $handle [format "%-28s %8d" "diodes placed" $count]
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
