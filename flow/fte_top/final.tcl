source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/fte_top/setup.tcl"}]
load_top_stage 5_route

# parasitics
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021), so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef

report_stage 6_final
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators

# static drop from the bumps
# The shards' timing views carry no power, so each placement takes the
# shard's own estimate at the default activity.
set channel [open $shard_views/fte_shard_power_slow.txt]
set shard_power [string trim [read $channel]]
close $channel
foreach inst [block_instances $shard_master] {
  set_pdnsim_inst_power -inst [$inst getName] -power $shard_power -corner slow
}
puts "power: [format %.1f [expr {$shard_power * 1e3}]] mW a shard"
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -vsrc $build_dir/$net.vsrc -voltage_file $build_dir/6_final.$net.voltage.csv
}

save_stage 6_final
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/6_final.v
