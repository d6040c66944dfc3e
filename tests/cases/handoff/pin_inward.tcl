set bterm [[ord::get_db_block] findBTerm pay_valid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set shape [list [expr {[$box xMin] + 10000}] [$box yMin] [expr {[$box xMax] + 10000}] [$box yMax]]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer {*}$shape
$bpin setPlacementStatus PLACED
