# ============================================================================
# clear_from_register.tcl  One port register cleared by another's output
# ============================================================================
# rule: clear_from_synchronizer

set block  [ord::get_db_block]
set victim [[$block findInst u_output.m_axis_tvalid_reg] findITerm RESET_B]
set source [[[$block findInst u_output.m_axis_tlast_reg] findITerm Q] getNet]
$victim disconnect
$victim connect $source
