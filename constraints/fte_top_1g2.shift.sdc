# the 1.2 GHz grade's shift mode: release 1.0's, with the grade's macro derate
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks {core_clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {core_clk hclk}]
}

# shift: every flip-flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# scan_mode high takes the resets from the ports, past their synchronizers
set_case_analysis 1 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the macros' arcs take the grade's derate, as in func mode
set_timing_derate -early 0.69 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.52 -cell_delay [get_lib_cells */fakeram*]

# drive and load
if {![info exists ::env(SDC_NO_DRIVER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival hclk]

# tester budget, 4 ns each way on every port
set tester_delay 4000
set fabric_in [get_ports -filter "direction == input" {hresetn ahb_* scan_in[19]}]
set fabric_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* scan_out[19]}]
set core_in {}
foreach port [get_ports -filter "direction == input" {req* rsp* core_rst_n scan_*}] {
  if {[get_full_name $port] ne "scan_in\[19\]"} { lappend core_in $port }
}
set core_out {}
foreach port [get_ports -filter "direction == output" {req* rsp* scan_out*}] {
  if {[get_full_name $port] ne "scan_out\[19\]"} { lappend core_out $port }
}
set_input_delay {*}$core -max $tester_delay $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max $tester_delay $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$fabric -max $tester_delay $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in
set_output_delay {*}$fabric -max $tester_delay $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out

# resets
# scan_mode takes both resets past their synchronizers, whose stages then feed
# nothing. Their assertion is still bounded by one test period, and their
# removal, which the tester does not time, is not checked.
set core_reset_pins [get_pins {u_core_reset.stage*/RESETN}]
set fabric_reset_pins [get_pins {u_ahb_reset.stage*/RESETN}]
# bound on the core synchronizer's clear
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_pins
# no removal check where the synchronizer is bypassed
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_pins
# bound on the fabric synchronizer's clear
set_max_delay 10000 -ignore_clock_latency -from [get_ports hresetn] -to $fabric_reset_pins
# no removal check where that synchronizer is bypassed
set_false_path -hold -from [get_ports hresetn] -to $fabric_reset_pins

# clock crossings
# Chains never mix clocks, but the functional crossings still connect the
# domains and the two test clocks are not aligned; one period bounds them.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# the same bound from the core side
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# no phase relation between the two test clocks, so hold from hclk has no meaning
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# nor from core_clk
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
