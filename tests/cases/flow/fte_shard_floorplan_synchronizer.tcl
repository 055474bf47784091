# the last flip-flop of chain 0 named as a synchronizer's first stage
set net [[[ord::get_db_block] findBTerm "scan_out\[0\]"] getNet]
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
}
set inst [driver_of $net]
while {![string match SDFH* [[$inst getMaster] getName]]} {
  set inst [driver_of [[$inst findITerm A] getNet]]
}
$inst rename "u_status_sync.stage1\[0\]"
