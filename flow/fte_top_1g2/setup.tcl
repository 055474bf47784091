source flow/fte_top/setup.tcl

set sdc_file constraints/fte_top_1g2.func.sdc
set layout_vts {R L SL}
set timing_vts {LVT RVT SLVT}
set fillers [cell_names $filler_names $layout_vts]

# At the grade's clock, setup repair removed the buffers at two chain tails,
# which the clock stage needs to find each chain's end, so they are held
# through placement and freed for the tree's reordering.
set hold_chain_tails 1

# The grade keeps release 1.0's power grid: its bump list goes into the build,
# where make compares it with release 1.0's committed one.
set bump_list $build_dir/fte_top.power.toml
