# ============================================================================
# pin_edge.tcl  A pixel stream pin moved to the north edge
# ============================================================================
# rule: pin_sides

set block [ord::get_db_block]
set bterm [$block findBTerm s_axis_tvalid]
set bpin  [lindex [$bterm getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBPin_destroy $bpin
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {$x - 100}] [expr {[$die yMax] - 400}] [expr {$x + 100}] [$die yMax]
$bpin setPlacementStatus PLACED
