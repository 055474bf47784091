source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/fte_top/setup.tcl"}]
source flow/lib/scan.tcl
load_top_stage 3_place
if {$hold_chain_tails} {
  unset_dont_touch [get_cells scan_out_buffer*]
}
set_routing_layers -signal M2-M7 -clock M4-M7

# trees
# The shards' views carry their own insertion delay, which the tree balances
# against, so the spine registers at the shard pins are clocked with them.
estimate_parasitics -placement
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -root_buf BUFx12f_ASAP7_75t_R {*}$::env(CTS_ARGS)
set_propagated_clock [all_clocks]

# scan order by leaf of the tree
set scan_inputs {}
dict for {clock ports} $scan_chains {
  foreach {input output} $ports {
    lappend scan_inputs $input
  }
}
order_chains_by_leaf $scan_inputs
detailed_placement

# port delays count from the mean arrival at the registers, so the
# constraints are read again once the tree stands
set ::clock_tree_built 1
read_constraints $sdc_file
estimate_parasitics -placement
report_clock_latency -include_internal_latency

# setup, then hold at both corners
repair_timing -setup -setup_margin 0
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
estimate_parasitics -placement

report_stage 4_cts
save_stage 4_cts
