# a flip-flop pushed against the pin edge of slot3
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {slot\D*3\D} [$inst getName]] && [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$box xMin] - [dbu 0.5]}] [expr {[$box yMin] + [dbu 10.0]}]
    break
  }
}
