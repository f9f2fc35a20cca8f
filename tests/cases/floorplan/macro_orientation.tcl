# ============================================================================
# macro_orientation.tcl  Row B SRAM turned to face south
# ============================================================================
# rule: macro_rows

set block [ord::get_db_block]
set inst [$block findInst u_line_buffer.u_l1.u_macro]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setPlacementStatus FIRM
