# ============================================================================
# supply_open.tcl  One SRAM's VDD! pins left off the grid
# ============================================================================
# rule: supplies

set block [ord::get_db_block]
[[$block findInst u_staging.u_s2.u_macro] findITerm VDD!] disconnect
