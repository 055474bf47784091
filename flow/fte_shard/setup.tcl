source flow/lib/flow.tcl

set block fte_shard
set build_dir $::env(BUILD_DIR)
set sdc_file constraints/fte_shard.func.sdc
set macro_masters {fakeram_256x128 fakeram7_256x32}

# the platform's smallest sizes crowd M1 and M2; DFFHQx4 has no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DHL* DLL* DFFL*}

# outline, twice as tall as wide; taken from the first full pass
set die_width [expr {[info exists ::env(SHARD_WIDTH)] ? $::env(SHARD_WIDTH) : 91.1}]
set die_height [expr {[info exists ::env(SHARD_HEIGHT)] ? $::env(SHARD_HEIGHT) : 182.2}]
set core_margin 1.08

# macros
set channel_width 18.0
set macro_halo 1.0
set routing_layers M1-M6

# scan
# first stages of synchronizers are never scanned, so no chain ends on one
set scan_excluded {*sync.stage1*}
set scan_inputs {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set scan_strip_height 4.32

# spare cells: a cluster at each site {x y} (um), none in release 1.0
set spare_sites {}
set spare_cells {}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_flop SDFHx1_ASAP7_75t_R

# placement
set place_density 0.6

# route: hold repaired on global routes to this margin (ps), then fill
set route_hold_margin 8
set filler_names {FILLER FILLERxp5}
set fillers [cell_names $filler_names $layout_vts]

# clock tree
# the SRAMs' own clock buffers are fed this many levels above the nearest leaf
set sram_clock_lead 2
# the master of a clock gate in front of each SRAM, none in release 1.0
set sram_clock_gate_master {}
