# the 1.2 GHz grade: release 1.0's constraints with the grade's period, the
# macro derate derived from the kit and the port budgets split again (the
# Jerboa-FTE plan, Speed grade at 1.2 GHz)
set core_period 833
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# scan held off in functional mode
set_case_analysis 0 [get_ports scan_en]
# scan_mode low keeps the reset synchronizer path in use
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
# views are written without the driver, which would be counted into every arc
if {![info exists ::env(SDC_NO_DRIVER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Every boundary signal is registered on both sides, so a crossing is one spine
# register, the wire through the spine and channel, and one shard register,
# in the period less the setup uncertainty (806 ps). Release 1.0's flat timing
# measured, against the shard's mean clock arrival, at most 507 ps of spine
# and 193 ps of shard on inputs, and 499 ps of spine and 277 ps of shard on
# outputs (run record: Spine crossings for the 1.2 GHz grade). What is left at
# 806 ps goes half to each side.
set crossing [expr {$core_period - 27}]
set input_arrival [expr {round(507.1 + ($crossing - 507.1 - 193.0) / 2)}]
set output_required [expr {round(498.6 + ($crossing - 498.6 - 277.2) / 2)}]

# request
set request_in [get_ports -filter "direction == input" req_*]
set_input_delay {*}$core -max $input_arrival $request_in
set_input_delay {*}$core -min 0 $request_in
set_output_delay {*}$core -max $output_required [get_ports req_credit]
set_output_delay {*}$core -min 0 [get_ports req_credit]

# response
set response_out [get_ports -filter "direction == output" rsp_*]
set_output_delay {*}$core -max $output_required $response_out
set_output_delay {*}$core -min 0 $response_out
set_input_delay {*}$core -max $input_arrival [get_ports rsp_credit*]
set_input_delay {*}$core -min 0 [get_ports rsp_credit*]

# configuration
set_input_delay {*}$core -max $input_arrival [get_ports cfg_*]
set_input_delay {*}$core -min 0 [get_ports cfg_*]
set_output_delay {*}$core -max $output_required [get_ports shard_ready]
set_output_delay {*}$core -min 0 [get_ports shard_ready]

# counters
set_input_delay {*}$core -max $input_arrival [get_ports cnt_sel*]
set_input_delay {*}$core -min 0 [get_ports cnt_sel*]
set_output_delay {*}$core -max $output_required [get_ports cnt_data*]
set_output_delay {*}$core -min 0 [get_ports cnt_data*]

# reset and scan
set test_in [get_ports {rst_n scan_en scan_mode scan_in*}]
set_input_delay {*}$core -max $input_arrival $test_in
set_input_delay {*}$core -min 0 $test_in
set_output_delay {*}$core -max $output_required [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
