# MODE
# The flow reads this file alone and leaves scan_en free, so that shift paths
# get hold repair. The sign-off modes set sdc_mode before they source it.
if {![info exists sdc_mode]} {
    set sdc_mode flow
}

# CLOCK
if {$sdc_mode eq "shift"} {
    set clock_period 10000
} else {
    set clock_period 1000
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# SCAN ENABLE
if {$sdc_mode eq "func"} {
    # Functional mode: scan_en is held low, so only the functional paths are timed.
    set_case_analysis 0 [get_ports scan_en]
}
if {$sdc_mode eq "shift"} {
    # Shift mode: scan_en is held high, so every flop loads from its chain.
    set_case_analysis 1 [get_ports scan_en]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Both register files and the route table have a typical view only, so their
# arcs are derated by 10% in place of 5%.
foreach macro {fakeregfile_64x64 fakeram7_256x32} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# DRIVERS AND LOADS
# Every pin is driven and loaded by the top's repeaters, about 20 um away.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Each delay counts from the mean clock arrival at the partition's registers.
# The figures are the top's budgets carried to the partition's pins, taken at
# the farthest partition.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# CROSSTALK ALLOWANCE ON THE TOP'S INPUTS
# The top pads its inputs for the crosstalk bound, but where one reaches a
# near and a far register here (port_valid into the intake's space count),
# padding at the top takes from the far one's setup. So the layout flow here
# repairs port_* and xbar_* with the same allowance, where its configuration
# sets VOQ_PORT_INPUT_CROSSTALK_ALLOWANCE (hold and setup in ps).
set voq_port_input_allowance {0 0}
if {$sdc_mode eq "flow" && [info exists ::env(VOQ_PORT_INPUT_CROSSTALK_ALLOWANCE)]} {
    set voq_port_input_allowance $::env(VOQ_PORT_INPUT_CROSSTALK_ALLOWANCE)
    if {[llength $voq_port_input_allowance] != 2} {
        error "VOQ_PORT_INPUT_CROSSTALK_ALLOWANCE needs a hold and a setup figure: $voq_port_input_allowance"
    }
}

proc port_budget {reference pattern input_delay output_delay {input_allowance {0 0}}} {
    # warns on a pattern that matches nothing
    get_ports $pattern
    lassign $input_allowance hold_allowance setup_allowance
    set inputs [get_ports -quiet -filter "direction == input" $pattern]
    if {[llength $inputs] > 0} {
        set_input_delay {*}$reference -max [expr {$input_delay + $setup_allowance}] $inputs
        set_input_delay {*}$reference -min [expr {0 - $hold_allowance}] $inputs
    }
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    if {[llength $outputs] > 0} {
        set_output_delay {*}$reference -max $output_delay $outputs
        set_output_delay {*}$reference -min 0 $outputs
    }
}

# North middle: port parser
# The inputs carry 90 ps more than the top's budget and wire (530 = 400 + 40
# + 90). At SS the top's reference register, timed late, stands 78 ps after
# the early mean of the western partitions' registers and 60 ps after the
# eastern ones', from the derate on the clock paths that the levels do not
# share and the trunk's east half arriving later. When this was 90 ps,
# port_valid into the intake's space count missed by 26.5 ps in flat timing.
port_budget $outside port_* 530 440 $voq_port_input_allowance

# South middle: crossbar
port_budget $outside xbar_* 530 530 $voq_port_input_allowance

# North sides: centre region
port_budget $outside {bl_* map_* rst_n} 350 290

# North sides: east region
port_budget $outside cfg_* 620 550

# North sides: scan
# The scan pins take the top's test budget plus the spine from the east region.
# In shift mode that budget is half the period, which also covers a chain that
# starts at a lockup latch opening on the falling edge.
if {$sdc_mode eq "shift"} {
    port_budget $outside scan_* 5550 5550
} else {
    port_budget $outside scan_* 650 650
}
