# the meta macro moved onto the slot0 column
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    $inst setPlacementStatus PLACED
    $inst setLocation [dbu 45.0] [dbu 80.0]
    $inst setPlacementStatus FIRM
  }
}
