# the meta macro moved into the datapath region, beside pair 0's write pins
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256" && [regexp {g_pair\D*0\D} [$inst getName]]} {
    set box [$inst getBBox]
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$box xMin] - [dbu 9.4]}] [expr {[$box yMin] + [dbu 40.0]}]
    $inst setPlacementStatus FIRM
  }
}
