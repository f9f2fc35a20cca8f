# ============================================================================
# utilization.tcl  Eight extra SRAMs crowd the core
# ============================================================================
# rule: utilization

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set core   [$block getCoreArea]
for {set i 0} {$i < 8} {incr i} {
    set inst [odb::dbInst_create $block $master extra_$i]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
}
