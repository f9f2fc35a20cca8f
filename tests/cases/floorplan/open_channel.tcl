# ============================================================================
# open_channel.tcl  A 20 um channel left open above row A
# ============================================================================
# rule: keep_outs

set block [ord::get_db_block]
set inst [$block findInst u_staging.u_s0.u_macro]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y - 20 * [$block getDbUnitsPerMicron]}]
$inst setPlacementStatus FIRM
