source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/fte_top/setup.tcl"}]

set corner $::env(ABSTRACT_CORNER)
set abstract_dir $::env(ABSTRACT_DIR)
file mkdir $abstract_dir

# one corner a session
# With both corners loaded the fast view takes the slow clock-to-output, which
# hides hold misses at the chip level, so each view is written in a run of its own.
read_db $build_dir/6_final.odb
set platform $::env(PLATFORM_DIR)
set tag [dict get {slow SS typical TT fast FF} $corner]
define_corners $corner
foreach vt $timing_vts {
  foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                  OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                  SEQ_${vt}_${tag}_nldm_220123.lib] {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
foreach master $macro_masters {
  read_liberty -corner $corner $platform/lib/NLDM/$master.lib
}
read_liberty -corner $corner $shard_views/fte_shard_$corner.lib
set_layer_values
set_cell_limits

# no driving cell on the ports
# write_timing_model would count the port's driver into every arc
set ::env(SDC_NO_DRIVER) 1
set ::clock_tree_built 1
read_constraints $sdc_file
read_spef $build_dir/6_final.spef
report_clock_latency -include_internal_latency

write_timing_model -corner $corner -library_name fte_top_$corner \
  -cell_name fte_top $abstract_dir/fte_top_$corner.lib

# the outline with every layer that the top routes on closed
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/fte_top.lef
}
