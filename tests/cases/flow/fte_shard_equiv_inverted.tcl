# the driver of rsp_valid becomes an inverter
set net [[[ord::get_db_block] findBTerm rsp_valid] getNet]
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
puts "inverting [$driver getName] ([[$driver getMaster] getName])"
$driver swapMaster [[ord::get_db] findMaster INVx3_ASAP7_75t_R]
