# ============================================================================
# check_reset_reach.tcl  Every register cleared by the synchronized reset
# ============================================================================

source [file join [file dirname [info script]] session.tcl]

set sdc $::env(TIMING_SDC)
open_session slow $sdc
set context [list constraints "$sdc, functional mode (test_mode at 0)"]

# ---- Reset tree -------------------------------------------------------------
# The functional SDC drops the captures of the cycle in which rst_n falls,
# because every register is then held clear until the release. That holds
# only while each register's clear pin hangs on the synchronizer's output
# through buffers and inverter pairs alone, which the walk below follows.
set block [ord::get_db_block]
set synchronizer_names {u_reset_sync.stage_first_reg u_reset_sync.stage_second_reg}
foreach name $synchronizer_names {
    if {[$block findInst $name] eq "NULL"} { error "synchronizer stage $name is not in the layout" }
}
set root [[[$block findInst u_reset_sync.stage_second_reg] findITerm Q] getNet]
set selects {}
foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
        lappend selects [$iterm getInst]
    }
}
if {[llength $selects] != 1} { error "the synchronizer drives [llength $selects] multiplexers, not one reset select" }
set select [lindex $selects 0]

set reached {}
set inverted_clears {}
set tree_cells 0
set queue [list [list [[$select findITerm X] getNet] 0]]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {$pin eq "RESET_B"} {
            if {$inverted} { lappend inverted_clears [$inst getName] } else { dict set reached [$inst getName] 1 }
        } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} {
            incr tree_cells
            set output [expr {$kind eq "buf" ? "X" : "Y"}]
            lappend queue [list [[$inst findITerm $output] getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]]
        }
    }
}

set registers 0
set unreached {}
foreach cell [all_registers -edge_triggered] {
    set name [get_full_name $cell]
    if {$name in $synchronizer_names || [get_property $cell ref_name] in $sram_masters} continue
    incr registers
    if {![dict exists $reached [[sta::sta_to_db_inst $cell] getName]]} {
        lappend unreached $name
    }
}

verdict registers_found [expr {$registers > 0}] $registers "at least 1" \
    "$registers flip-flops besides the synchronizer"
verdict clear_from_synchronizer [expr {$registers > 0 && ![llength $unreached]}] [llength $unreached] 0 \
    "[llength $unreached] registers whose clear the synchronizer's output does not reach [lrange $unreached 0 4]"
verdict clear_polarity [expr {![llength $inverted_clears]}] [llength $inverted_clears] 0 \
    "[llength $inverted_clears] clear pins behind an odd number of inverters [lrange $inverted_clears 0 4]"

line ""
line "Flip-flops besides the synchronizer: $registers"
line "Reset select [$select getName], $tree_cells buffers and inverters below it"
line "Clear pins reached: [dict size $reached]"

write_report check_reset_reach "Reset reach of [[ord::get_db_block] getName]"
