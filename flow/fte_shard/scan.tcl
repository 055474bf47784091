source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/fte_shard/setup.tcl"}]
source flow/lib/scan.tcl
source flow/lib/spares.tcl
load_stage 2_2_pdn

swap_scan_flops scan_en $scan_excluded
if {[llength $spare_sites]} {
  insert_spares $spare_sites $spare_cells $spare_tie $spare_flop core_clk scan_en
}
global_connect

save_stage 2_3_scan
