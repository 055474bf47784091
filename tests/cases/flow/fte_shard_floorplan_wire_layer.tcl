# a signal wire drawn on M7, above the shard's top routing layer
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set term [$inst findITerm Y]
  if {$term ne "NULL" && [$term getNet] ne "NULL"} {
    set net [$term getNet]
    break
  }
}
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M7] ROUTED
$encoder addPoint 10000 10000
$encoder addPoint 20000 10000
$encoder end
