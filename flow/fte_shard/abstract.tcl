source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/fte_shard/setup.tcl"}]

# the routed shard when it exists, else the stage that the caller names
if {[file exists $build_dir/6_final.odb]} {
  set source_stage 6_final
} else {
  set source_stage $::env(ABSTRACT_SOURCE)
}
set corner $::env(ABSTRACT_CORNER)
set abstract_dir $::env(ABSTRACT_DIR)
file mkdir $abstract_dir

# one corner a session
# With both corners loaded the fast view takes the slow clock-to-output, which
# hides hold misses at the top, so each view is written in a run of its own.
read_db $build_dir/$source_stage.odb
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
set_layer_values
set_cell_limits

# no driving cell on the ports
# write_timing_model would count the port's driver into every arc (about
# 25 ps), which makes hold at the top look better than flat timing
set ::env(SDC_NO_DRIVER) 1
if {$source_stage eq "6_final"} {
  set ::clock_tree_built 1
}
read_constraints $sdc_file
# A placed shard has no clock tree yet, so a trial tree is built in this
# session and not saved. The view then carries an insertion delay that the
# top's tree can balance against, in place of zero.
if {[string match {[23]_*} $source_stage]} {
  clock_tree_synthesis {*}$::env(CTS_ARGS)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} elseif {$source_stage eq "6_final"} {
  read_spef $build_dir/6_final.spef
} elseif {[string match {[5]_*} $source_stage]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
} else {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
report_clock_latency -include_internal_latency

write_timing_model -corner $corner -library_name fte_shard_$corner \
  -cell_name fte_shard $abstract_dir/fte_shard_$corner.lib

# power at the default activity, for the top's drop analysis, which the
# timing view can't carry
with_output_to_variable text {
  report_power -corner $corner
}
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total]} {
  error "no total in report_power"
}
set channel [open $abstract_dir/fte_shard_power_$corner.txt w]
puts $channel $total
close $channel

# the outline with every layer that the shard routes on closed
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/fte_shard.lef
}
