# ============================================================================
# gate_tied.tcl  One clock gate left with SCE tied low
# ============================================================================
# rule: gate_test_enable

set block [ord::get_db_block]
set tie   [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] tied_gate_enable]
set net   [odb::dbNet_create $block tied_gate_enable]
[$tie findITerm L_LO] connect $net
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        set enable [$inst findITerm SCE]
        $enable disconnect
        $enable connect $net
        break
    }
}
