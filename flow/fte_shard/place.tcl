source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/fte_shard/setup.tcl"}]
source flow/lib/scan.tcl
source flow/lib/spares.tcl
source flow/lib/checks.tcl
load_stage 2_3_scan
set_routing_layers -signal M2-M6 -clock M4-M6

# first placement, then chains stitched by place
global_placement -timing_driven -density $place_density -random_seed 1
stitch_scan_chains $scan_inputs $scan_outputs $scan_strip_height
hold_spares
global_connect
estimate_parasitics -placement

# ports, limits, setup
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement
estimate_parasitics -placement

report_stage 3_place
save_stage 3_place
write_verilog -remove_cells {TAPCELL*} $build_dir/3_place.v

check_constraints
check_macros
check_supplies

# congestion at placement, on a copy of the routes that is not saved
set_global_routing_layer_adjustment M2-M6 0.25
global_route -allow_congestion -congestion_report_file $build_dir/3_place.congestion.rpt
