# CLOCK
# Far faster than the cells allow, so that the path from one partition to the
# next misses setup.
create_clock -name clk -period 60 [get_ports clk]
set_clock_uncertainty -setup 5 [get_clocks clk]
set_clock_uncertainty -hold 2 [get_clocks clk]

# PORTS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 10 [get_ports a]
set_input_delay {*}$outside -min 40 [get_ports a]
set_output_delay {*}$outside -max 10 [get_ports z]
set_output_delay {*}$outside -min 0 [get_ports z]
