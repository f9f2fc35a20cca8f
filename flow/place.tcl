# ============================================================================
# place.tcl  Scan stitching, repair and detailed placement
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan_chains.tcl
load_stage $build/4_1_gpl.odb
set_dont_use $resizer_dont_use

# ---- Configuration beside the selector --------------------------------------
# Global placement spreads the configuration registers over the corridor
# region, up to 215 um from the selector. They are moved as one group onto the
# selector's centre, so that the configuration gate's leaves, which take
# ECO-1's flops, stand beside the selector. Legalization spreads them again.
set block [ord::get_db_block]
proc unit_centre {pattern} {
    set xs {}
    set ys {}
    foreach inst [$::block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} { error "no cells match $pattern" }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
lassign [unit_centre u_selector.*] selector_x selector_y
lassign [unit_centre u_config.*] config_x config_y
foreach inst [$block getInsts] {
    if {![string match u_config.* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $selector_x - $config_x}] [expr {$y + $selector_y - $config_y}]
}

# ---- SRAM read capture at the pin row ---------------------------------------
# Global placement pulls each read-data capture flop towards the logic behind
# it, and in run r14 the wire to it loaded A_DOUT with up to 97.8 fF against
# the macro's 64 fF. Each capture flop is moved to its pin, outside the macro
# on the pin side, and legalization places it in the first free rows there.
set dbu [$block getDbUnitsPerMicron]
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    set box [$sram getBBox]
    foreach iterm [$sram getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found x y
        set below [expr {$y - [$box yMin] < [$box yMax] - $y}]
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} continue
            set flop [$load getInst]
            set height [[$flop getMaster] getHeight]
            set flop_y [expr {$below ? [$box yMin] - round($macro_halo * $dbu) - $height : [$box yMax] + round($macro_halo * $dbu)}]
            $flop setLocation [expr {$x - [[$flop getMaster] getWidth] / 2}] $flop_y
        }
    }
}
detailed_placement

# ---- Scan chains ------------------------------------------------------------
stitch_scan_chains $scan_chain_count $scan_band $reports/4_scan_chains.rpt
build_scan_enable_tree

# ---- Ties and repair --------------------------------------------------------
repair_tie_fanout -separation 2 [join $tie_low /]
repair_tie_fanout -separation 2 [join $tie_high /]
buffer_ports -inputs -outputs

# buffer_ports passes over inputs under case analysis, so those get their
# buffer here.
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getName] eq "clk"} continue
    set loads [lmap iterm [[$port getNet] getITerms] { string map {: /} [$iterm getName] }]
    set masters [lmap iterm [[$port getNet] getITerms] { [[$iterm getInst] getMaster] getName }]
    if {[llength $loads] == 0 || ([llength $loads] == 1 && [string match sg13g2_buf_* $masters])} continue
    lassign [$port getFirstPinLocation] found x y
    insert_buffer -buffer_cell $port_buffer_cell -load_pins [get_pins $loads] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name port_buffer -net_name port_buffer
    puts "port buffer for [$port getName]"
}

# ---- Reset branches of the stream ports -------------------------------------
# A reset of the encoder alone must clear the stream outputs within the cycle
# in which rst_n falls. On the shared reset net repair_design strings up to
# ten drive-2 buffers from the synchronizer to a port register (4.6 ns at
# placement), so the registers on each edge get a branch of their own at the
# synchronizer, which repair buffers and times apart from the rest.
set reset_root [[[$block findInst u_reset_sync.stage_second_reg] findITerm Q] getNet]
set reset_select {}
foreach iterm [$reset_root getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
        lappend reset_select [$iterm getInst]
    }
}
if {[llength $reset_select] != 1} { error "the synchronizer drives [llength $reset_select] multiplexers, not one reset select" }
set select_net [[[lindex $reset_select 0] findITerm X] getNet]
lassign [[lindex $reset_select 0] getLocation] select_x select_y
foreach {side pattern} {east m_axis_* west s_axis_tready} {
    set registers {}
    foreach port [$block getBTerms] {
        if {[$port getIoType] ne "OUTPUT" || ![string match $pattern [$port getName]]} continue
        set driver NULL
        foreach iterm [[$port getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        while {$driver ne "NULL" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm A] getNet]
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
        }
        if {$driver eq "NULL" || [$driver findITerm RESET_B] eq "NULL"
            || [[$driver findITerm RESET_B] getNet] ne $select_net} {
            error "output [$port getName] is not driven from a register on the reset select"
        }
        dict set registers [$driver getName] $driver
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] port_reset_buffer_$side]
    $buffer setLocation $select_x $select_y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block port_reset_$side]
    [$buffer findITerm A] connect $select_net
    [$buffer findITerm X] connect $branch
    foreach register [dict values $registers] {
        set pin [$register findITerm RESET_B]
        $pin disconnect
        $pin connect $branch
    }
    puts "reset branch $side: [dict size $registers] port registers"
}

# The rest of the tree hangs on a buffer of its own, so that repair_design
# leaves the reset select with the three branch buffers alone. No net is
# named like an instance, because the SPEF reader takes a node of such a net
# for a pin of the instance.
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] reset_tree_buffer]
$buffer setLocation $select_x $select_y
$buffer setPlacementStatus PLACED
set tree [odb::dbNet_create $block reset_tree]
foreach iterm [$select_net getITerms] {
    if {![$iterm isInputSignal] || [string match port_reset_buffer_* [[$iterm getInst] getName]]} continue
    $iterm disconnect
    $iterm connect $tree
}
[$buffer findITerm A] connect $select_net
[$buffer findITerm X] connect $tree

estimate_parasitics -placement
repair_design

# ---- Setup repair -----------------------------------------------------------
# The placed netlist is judged against the period with ideal clocks, so
# long paths are repaired here, before the tree is built.
repair_timing -setup -sequence unbuffer,sizeup,swap,buffer

# ---- Detailed placement -----------------------------------------------------
# Legalization moves cells away from the repaired positions, so setup is
# repaired once more, by sizing only, on the legal placement.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -sequence sizeup,swap
detailed_placement
check_placement -verbose
global_connect

# ---- Reports ----------------------------------------------------------------
estimate_parasitics -placement
report_timing_summary 4_place
save_stage 4_place
write_def $build/4_place.def
