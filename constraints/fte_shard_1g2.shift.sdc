# the 1.2 GHz grade's shift mode: release 1.0's, with the grade's macro derate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# shift: every flip-flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# scan_mode high takes the resets from the port, past their synchronizers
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
# views are written without the driver, which would be counted into every arc
if {![info exists ::env(SDC_NO_DRIVER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# tester budget, 4 ns each way on every port
set tester_delay 4000
set inputs [get_ports -filter "direction == input" {req_* rsp_* cfg_* cnt_* rst_n scan_*}]
set outputs [all_outputs]
set_input_delay {*}$core -max $tester_delay $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $tester_delay $outputs
set_output_delay {*}$core -min 0 $outputs
