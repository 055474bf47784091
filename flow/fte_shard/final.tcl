source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/fte_shard/setup.tcl"}]
source flow/lib/checks.tcl
set ::clock_tree_built 1
load_stage 5_route

# checks of the routed layout
check_placement
check_macros
check_supplies
check_antennas

# database, DEF and netlist
# Sign-off and the top read the DEF: OpenROAD can't read this database.
save_stage 6_final
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/6_final.v

# GDS
# Streamed from the DEF with the platform's layer map; the cells stay
# instances and take their layout from the library GDS. The SRAMs have no
# layout in the platform and stay empty, as black boxes.
set platform $::env(PLATFORM_DIR)
set lef_arguments [list --lef $platform/lef/asap7_tech_1x_201209.lef]
set gds_arguments {}
foreach vt $layout_vts {
  lappend lef_arguments --lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend gds_arguments --gds $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
foreach master $macro_masters {
  lappend lef_arguments --lef $platform/lef/$master.lef
}
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/gds_merge.py --def $build_dir/6_final.def {*}$lef_arguments {*}$gds_arguments \
  --tech $platform/KLayout/asap7.lyt --top $block --allow-empty fakeram* \
  --output $build_dir/6_final.gds >@ stdout 2>@ stderr

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_stage 6_final
report_clock_skew
report_clock_latency
check_port_latency 330
report_sram_hold
