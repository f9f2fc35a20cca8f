# ============================================================================
# clear_inverted.tcl  One inverter between the tree and a clear pin
# ============================================================================
# rule: clear_polarity

set block    [ord::get_db_block]
set victim   [[$block findInst u_output.m_axis_tvalid_reg] findITerm RESET_B]
set tree     [$victim getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] damage_inverter]
set inverted [odb::dbNet_create $block damage_inverted]
[$inverter findITerm A] connect $tree
[$inverter findITerm Y] connect $inverted
$victim disconnect
$victim connect $inverted
