source flow/fte_shard/setup.tcl

set sdc_file constraints/fte_shard_1g2.func.sdc
# repair may swap in SLVT cells within the specification's 25% share
set layout_vts {R L SL}
set timing_vts {LVT RVT SLVT}
set fillers [cell_names $filler_names $layout_vts]

# The grade's first pass lost 7.5 ps of hold from the repaired global route
# (9.8 ps) to the extracted layout (2.3 ps), so hold is repaired to 14 ps
# there to keep the 8 ps that flat timing needs inside the shard.
set route_hold_margin 14
