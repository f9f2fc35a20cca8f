# ============================================================================
# macro_outside.tcl  A line-buffer SRAM moved off the core
# ============================================================================
# rule: macros_legal

set block [ord::get_db_block]
set inst [$block findInst u_line_buffer.u_l0.u_macro]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation 0 $y
$inst setPlacementStatus FIRM
