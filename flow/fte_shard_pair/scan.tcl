source $::env(FLOW_SETUP)
source flow/lib/scan.tcl
source flow/lib/spares.tcl
load_stage 2_2_pdn

swap_scan_flops scan_en $scan_excluded

# spare sites
# a regular grid over the standard-cell area west of the pair column
set block [ord::get_db_block]
set core [$block getCoreArea]
set west [microns [$core xMin]]
set bottom [microns [$core yMin]]
set top [microns [$core yMax]]
set pair_west inf
foreach inst [block_instances fakeram7_256x256] {
  set pair_west [expr {min($pair_west, [microns [[$inst getBBox] xMin]])}]
}
set east [expr {$pair_west - $macro_halo}]

set sites {}
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    lappend sites [list [expr {$west + ($east - $west) * ($column + 0.5) / $spare_columns}] \
                        [expr {$bottom + ($top - $bottom) * ($row + 0.5) / $spare_rows}]]
  }
}
foreach site $sites {
  puts [format "spares: site %.2f %.2f" {*}$site]
}

insert_spares $sites $spare_cells $spare_tie $spare_flop core_clk scan_en
global_connect

save_stage 2_3_scan
