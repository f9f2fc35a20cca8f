# ============================================================================
# bias_register_off_leaf.tcl  A PALETTE_BIAS register clocked by the gate itself
# ============================================================================
# rule: eco_registers_on_leaves

set block [ord::get_db_block]
set gate  [$block findNet u_config.gated_clk]
set flop  [sta::sta_to_db_inst [lindex [get_cells u_config.palette_bias*] 0]]
set clock [$flop findITerm CLK]
$clock disconnect
$clock connect $gate
