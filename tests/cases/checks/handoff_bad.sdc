# a hand-off SDC with the clock definition missing: the delays name core_clk,
# which nothing creates
set_propagated_clock [get_clocks {core_clk}]
set_input_delay 621.4000 -clock [get_clocks {core_clk}] -max [get_ports {d}]
set_input_delay 129.9000 -clock [get_clocks {core_clk}] -min [get_ports {d}]
set_output_delay 243.6000 -clock [get_clocks {core_clk}] -max [get_ports {q}]
set_output_delay -129.9000 -clock [get_clocks {core_clk}] -min [get_ports {q}]
set_load -pin_load 10.0000 [get_ports {q}]
