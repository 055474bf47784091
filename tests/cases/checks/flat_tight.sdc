# a 40 ps clock, shorter than the path through two inverters inside each shard
create_clock -name core_clk -period 40 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]
set_input_delay -clock core_clk 0 [get_ports req0_valid]
set_output_delay -clock core_clk 0 [get_ports rsp0_valid]
set_load 1 [get_ports rsp0_valid]
