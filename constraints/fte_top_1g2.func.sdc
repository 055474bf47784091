# the 1.2 GHz grade: release 1.0's constraints with the grade's period, from
# which every bound of one core period follows, and the grade's macro derate
set core_period 833
create_clock -name core_clk -period $core_period [get_ports core_clk]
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
# The macros have a typical view only: their arcs scale as the kit's standard
# cells do from TT to SS (late) and to FF (early), with the on-chip variation
# of every other cell. The two lines are those that flow/grade/macro_derate.py
# derives from the kit's Liberty views, which make grade-derate compares.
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
# In func mode the scan ports carry no function: scan_en and scan_mode are held
# low, and nothing outside launches scan_in or samples scan_out. They keep a
# delay so that every port stays timed. The core chains take 100 ps outside
# the die, since a chain's tail, in the spine or inside a shard, lies up to the
# die's height from the north edge; the hclk chain keeps the AHB-Lite budget.
set scan_budget 100
set core_scan_in [get_ports {scan_en scan_mode}]
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max $scan_budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $scan_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 1100 [get_ports {scan_in[19]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$fabric -max 1100 [get_ports {scan_out[19]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[19]}]

# core reset
# core_rst_n is asynchronous, and its delay only anchors the port: with
# scan_mode held low it reaches only the reset synchronizer, whose bound below
# takes the place of the clock.
set_input_delay {*}$core -max 100 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set core_reset_pins [get_pins {u_core_reset.stage*/RESETN}]
# Assertion clears both stages of the synchronizer at once; one core period
# bounds its wire, so that both stages see it in the same cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_pins
# the release is resynchronized by those stages, so removal there has no meaning
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_pins

# fabric reset
# hresetn is released synchronously to hclk, as AHB-Lite does, and the slave
# samples it as data in its address-phase capture, so it is timed as an
# AHB-Lite input. Its assertion is asynchronous and clears the synchronizer.
set_input_delay {*}$fabric -max 1100 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]
set fabric_reset_pins [get_pins {u_ahb_reset.stage*/RESETN}]
# Assertion clears both stages of the fabric synchronizer at once; one hclk
# period bounds its wire.
set_max_delay 2000 -ignore_clock_latency -from [get_ports hresetn] -to $fabric_reset_pins
# the synchronizer resamples the release, so removal there has no meaning
set_false_path -hold -from [get_ports hresetn] -to $fabric_reset_pins

# clock crossings
# Configuration and counter values cross by four-phase handshakes behind
# two-stage synchronizers: data is held from the request until the acknowledge,
# so one core period bounds every crossing path, synchronizer inputs included.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# the same bound from the core side, whose held counter value and ready state
# cross to hclk in the same way
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# the two clocks are asynchronous, so hold from hclk to core_clk has no meaning
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# nor from core_clk to hclk
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
