# the counter outputs lose their budget
unset_output_delay -clock core_clk [get_ports cnt_data*]
