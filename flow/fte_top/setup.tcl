source flow/lib/flow.tcl
source flow/lib/top.tcl

set block fte_top
set build_dir $::env(BUILD_DIR)
set sdc_file constraints/fte_top.func.sdc
set shard_views $::env(SHARD_VIEWS)

# The SRAMs stand inside the shards only. Their views are read all the same,
# so that the constraints' derate on them, which flat timing needs, finds them.
set macro_masters {fakeram_256x128 fakeram7_256x32}
set shard_master fte_shard

# the platform's smallest sizes crowd M1 and M2; DFFHQx4 has no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DHL* DLL* DFFL*}

# outline
# The die is two shard widths and the spine wide, and the two bands, two shard
# heights and the channel between the shards of one side tall.
set spine_width 30.0
set south_band 25.0
set north_band 15.0
set shard_channel 12.0
set core_margin 1.08
set shard_halo 1.08
set routing_layers M1-M7

# scan
# first stages of data synchronizers are never scanned, so no chain ends on
# one; the reset synchronizers have asynchronous flops and stay out too
set scan_excluded {*sync.stage1* u_core_reset.* u_ahb_reset.*}
set scan_chains {
  core_clk {scan_in[16] scan_out[16] scan_in[17] scan_out[17] scan_in[18] scan_out[18]}
  hclk {scan_in[19] scan_out[19]}
}
set scan_strip_height 4.32

# bump list for sign-off, written by the power grid stage
set bump_list signoff/fte_top.power.toml

# placement
set place_density 0.55
# buffers at the chain tails held from placement to the tree
set hold_chain_tails 0

# fill and decap, before detailed routing
set filler_names {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}
set fillers [cell_names $filler_names $layout_vts]
