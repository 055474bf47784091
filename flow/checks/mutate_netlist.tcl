source flow/$::env(FLOW_BLOCK)/setup.tcl
read_db $build_dir/3_place.odb
source $::env(CHECK_CASE)
write_verilog -remove_cells {TAPCELL*} $::env(MUTATED_NETLIST)
