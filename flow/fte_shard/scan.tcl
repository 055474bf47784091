source flow/fte_shard/setup.tcl
source flow/lib/scan.tcl
load_stage 2_2_pdn

swap_scan_flops scan_en $scan_excluded
global_connect

save_stage 2_3_scan
