create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks {core_clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {core_clk hclk}]
}

# scan held off in functional mode
set_case_analysis 0 [get_ports scan_en]
# scan_mode low keeps both reset synchronizers in use
set_case_analysis 0 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the macros have a typical view only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# drive and load
if {![info exists ::env(SDC_NO_DRIVER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival hclk]

# request lanes
set request_in [get_ports -filter "direction == input" {req0_* req1_*}]
set_input_delay {*}$core -max 365 $request_in
set_input_delay {*}$core -min 0 $request_in
set_output_delay {*}$core -max 410 [get_ports {req0_ready req1_ready}]
set_output_delay {*}$core -min 0 [get_ports {req0_ready req1_ready}]

# response lanes
set response_out [get_ports -filter "direction == output" {rsp0_* rsp1_*}]
set_output_delay {*}$core -max 410 $response_out
set_output_delay {*}$core -min 0 $response_out
set_input_delay {*}$core -max 365 [get_ports {rsp0_ready rsp1_ready}]
set_input_delay {*}$core -min 0 [get_ports {rsp0_ready rsp1_ready}]

# ahb-lite
set_input_delay {*}$fabric -max 1100 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fabric -min 0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$fabric -max 1100 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric -min 0 [get_ports -filter "direction == output" ahb_*]

# scan
# chains 0 to 18 run on core_clk, chain 19 on hclk
set core_scan_in [get_ports {scan_en scan_mode}]
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 365 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 410 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 1100 [get_ports {scan_in[19]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$fabric -max 1100 [get_ports {scan_out[19]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[19]}]

# resets
# both resets assert asynchronously and are released through two-stage
# synchronizers, so only their assertion needs a bound, one period of their clock
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports hresetn]
# removal is covered by the synchronizers, which release on their own clock
set_false_path -hold -from [get_ports {core_rst_n hresetn}]

# clock crossings
# configuration and counter values cross by four-phase handshakes behind
# two-stage synchronizers: data is held from the request until the acknowledge,
# so one core period bounds every crossing path, synchronizer inputs included
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# the two clocks are asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
