set_input_delay 410 -clock core_clk [get_ports req_opcode*]
