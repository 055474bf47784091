set top $::env(SYNTH_TOP)
set sdc $::env(SYNTH_SDC)
set out_dir $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# slow corner, lvt and rvt; the first file sets the time unit (ps)
foreach vt {LVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
# macros last, their views are in ns
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib
if {[info exists ::env(SYNTH_MACROS)]} {
  foreach macro $::env(SYNTH_MACROS) {
    read_liberty $lib_dir/$macro.lib
  }
}
# views of hardened blocks, at a level above them
if {[info exists ::env(SYNTH_BLOCK_LIBS)]} {
  foreach view $::env(SYNTH_BLOCK_LIBS) {
    read_liberty $view
  }
}

# cells kept out of the netlist
# DFFHQx4 has no scan twin; the layout swaps DFFHQN for SDFH after the floorplan
set_dont_use {DFFHQx4_* SDF*}
# latches and falling edges are never intended
set_dont_use {DHL* DLL* DFFL*}
# the platform's smallest sizes crowd the pins of M1 and M2
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# a constant output gets a tie cell of its own, which scan stitching replaces
set_tie_cells -per_port

if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $module
  }
}
read_rtl -top $top {*}$::env(SYNTH_FILES)
set_reset_inputs $::env(SYNTH_RESETS)

# registers keep their names and bits, so the netlist pairs with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# clock gates stay even where their enable looks constant
set gates [get_cells -hierarchical *u_icg]
puts "clock gates kept: [llength $gates]"
set_dont_touch $gates

synthesize -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/1_synth.v
write_register_record -flat $out_dir/synth_registers.tsv
write_reference $out_dir/reference.v
