# one flip-flop's scan input moved beside another's, so a chain forks
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set net [[[lindex $flops 0] findITerm SI] getNet]
set moved [[lindex $flops end] findITerm SI]
$moved disconnect
$moved connect $net
