# slot2 turned with its pins away from the channel
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {slot\D*2\D} [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
  }
}
