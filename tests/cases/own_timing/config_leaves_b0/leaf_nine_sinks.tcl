# ============================================================================
# leaf_nine_sinks.tcl  One sink moved onto the fullest configuration leaf (B0)
# ============================================================================
# rule: leaf_sinks

set leaves {}
foreach buffer [get_cells u_config.clock_leaf_*] {
    set net [[[sta::sta_to_db_inst $buffer] findITerm X] getNet]
    set sinks [llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]]
    lappend leaves [list $sinks $net]
}
set leaves [lsort -integer -decreasing -index 0 $leaves]
set target [lindex $leaves 0 1]
set donor  [lindex $leaves 1 1]
foreach iterm [$donor getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $target
        break
    }
}
