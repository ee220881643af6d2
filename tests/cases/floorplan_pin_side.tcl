# Moves copy_valid[0] from the outer edge to the spine edge of the placed
# partition. check_floorplan must report it under pin side.
set block [ord::get_db_block]
set bterm [$block findBTerm {copy_valid[0]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x [[$bpin getBBox] xCenter]
odb::dbBPin_destroy $bpin
set moved [odb::dbBPin_create $bterm]
odb::dbBox_create $moved $layer [expr {$x - 12}] 0 [expr {$x + 12}] 192
$moved setPlacementStatus PLACED
