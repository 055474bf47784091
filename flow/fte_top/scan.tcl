source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/fte_top/setup.tcl"}]
source flow/lib/scan.tcl
load_top_stage 2_2_pdn

swap_scan_flops scan_en $scan_excluded
global_connect

save_stage 2_3_scan
