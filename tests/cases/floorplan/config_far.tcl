# ============================================================================
# config_far.tcl  Configuration registers moved to the west channel
# ============================================================================
# rule: config_near_selector

set block [ord::get_db_block]
set core  [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[string match u_config.* [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {[$core xMin] + 20000}] $y
    }
}
