source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/fte_shard/setup.tcl"}]
source flow/lib/checks.tcl
set ::clock_tree_built 1
load_stage 4_cts
set_routing_layers -signal M2-M6 -clock M4-M6

# global route
# Stops on overflow: detailed routing starts only from a clean global route.
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $build_dir/5_route.congestion.rpt
estimate_parasitics -global_routing
report_clock_skew
puts "global route: wns [format %.1f [sta::worst_slack -max]] hold [format %.1f [sta::worst_slack -min]]"

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 40
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts "repaired global route: wns [format %.1f $setup_slack] hold [format %.1f $hold_slack]"
if {$setup_slack < -15 || $hold_slack < -5} {
  error "global route: timing too far from met for detailed routing"
}

# antennas
# The technology LEF carries no antenna rules and the library no diode, so
# this only confirms that there is nothing to repair.
check_antennas

# detailed route
# The time limit stops a route that does not converge; violations left then
# fail the stage below.
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -or_seed 1 \
  -droute_time_limit 2400 -output_drc $build_dir/5_route.drc.rpt -verbose 1
set channel [open $build_dir/5_route.drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "detailed route: $violations violations"
if {$violations} {
  error "detailed route: $violations violations left, see 5_route.drc.rpt"
}

# fill
# Plain fillers only: decap cells placed after routing can break spacing to wires.
filler_placement $fillers
global_connect
check_placement

save_stage 5_route

# timing on extracted wires; the database is saved first, since extraction
# drops the router's patches
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_route.spef
}
report_stage 5_route
report_clock_skew
report_clock_latency
check_port_latency 330
report_sram_hold
