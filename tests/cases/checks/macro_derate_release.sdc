# the grade's clock with release 1.0's fixed macro derate, which the kit's
# SS/TT and FF/TT ratios do not give
create_clock -name core_clk -period 833 [get_ports core_clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
