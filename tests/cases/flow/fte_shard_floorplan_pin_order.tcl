# rsp_valid moved to the north end, among the request pins
set bterm [[ord::get_db_block] findBTerm rsp_valid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set height [expr {[$box yMax] - [$box yMin]}]
set width [expr {[$box xMax] - [$box xMin]}]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
set top [expr {[[[ord::get_db_block] getCoreArea] yMax] - [dbu 0.6]}]
odb::dbBox_create $bpin $layer 0 $top $width [expr {$top + $height}]
$bpin setPlacementStatus FIRM
