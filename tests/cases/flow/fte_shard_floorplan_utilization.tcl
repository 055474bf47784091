# a netlist a third larger in the same outline
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
for {set index 0} {$index < 6000} {incr index} {
  odb::dbInst_create [ord::get_db_block] $master "extra_$index"
}
