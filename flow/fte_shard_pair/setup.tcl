source flow/fte_shard_lp/setup.tcl

set macro_masters {fakeram7_256x256 fakeram7_256x32}

# Three levels above the leaf reached the root for pair 0 but not for pair 1,
# whose write data then took 108 hold buffers; a fourth level feeds both gates
# from the top of the tree.
set sram_clock_lead 4

# The stash entries and mover-buffer slots are behind clock gates, and chains
# stitched by place alone hopped between their branches, which took about 600
# hold buffers on scan inputs. Flops of one branch are stitched together.
set scan_group_by_clock 1

# datapath region west of the pair column's pin face
set channel_width 18.0

# spare clusters on a grid of their own over the standard-cell area
# (flow/fte_shard_pair/scan.tcl), because four of the spare base's sites fall
# inside the pair column. Two columns of seven keep every register within the
# 35 um reach, where three columns of four left the west edge 35.7 um away.
set spare_sites {}
set spare_columns 2
set spare_rows 7
set spare_reach 35.0

# the floorplan and scan check reads the pair column's rules
set macro_layout pair
