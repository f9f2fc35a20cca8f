# ============================================================================
# macro_overlap.tcl  One staging SRAM moved onto another
# ============================================================================
# rule: macros_legal

set block [ord::get_db_block]
set lower [[$block findInst u_staging.u_s2.u_macro] getLocation]
set inst [$block findInst u_staging.u_s1.u_macro]
$inst setPlacementStatus PLACED
$inst setLocation {*}$lower
$inst setPlacementStatus FIRM
