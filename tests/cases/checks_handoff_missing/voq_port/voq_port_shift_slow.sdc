create_clock -name clk -period 10000 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_delay 400 -clock clk [get_ports port_valid]
set_output_delay 400 -clock clk [get_ports port_ready]
