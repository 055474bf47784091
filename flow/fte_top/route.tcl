source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/fte_top/setup.tcl"}]
load_top_stage 4_cts
set_routing_layers -signal M2-M7 -clock M4-M7

# global route and repair on its wires
global_route
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

# filler before the wires, since decap placed after them can break spacing
filler_placement $fillers
global_connect
global_route
estimate_parasitics -global_routing
report_stage 5_groute

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $build_dir/5_route.drc.rpt -verbose 1
check_placement

save_stage 5_route
