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

# DRIVERS AND LOADS
# Neighbouring blocks drive and receive each pin through about 50 um of wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Each delay counts from the mean clock arrival at the top's own registers.
# Every minimum is 0.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# CROSSTALK ALLOWANCE ON INPUTS
# The crosstalk bound (specification, Crosstalk bound) costs the inputs about
# 30 ps of hold at FF and 60 ps of setup at SS, so the layout flow repairs
# them as if they changed that much earlier and arrived that much later. Only
# the flow's own mode takes the allowance, and only where its configuration
# sets TOP_INPUT_CROSSTALK_ALLOWANCE (hold and setup in ps).
set top_input_allowance {0 0}
if {$sdc_mode eq "flow" && [info exists ::env(TOP_INPUT_CROSSTALK_ALLOWANCE)]} {
    set top_input_allowance $::env(TOP_INPUT_CROSSTALK_ALLOWANCE)
    if {[llength $top_input_allowance] != 2} {
        error "TOP_INPUT_CROSSTALK_ALLOWANCE needs a hold and a setup figure: $top_input_allowance"
    }
}

proc port_budget {reference pattern delay {input_allowance {0 0}}} {
    # warns on a pattern that matches nothing
    get_ports $pattern
    lassign $input_allowance hold_allowance setup_allowance
    set inputs [get_ports -quiet -filter "direction == input" $pattern]
    if {[llength $inputs] > 0} {
        set_input_delay {*}$reference -max [expr {$delay + $setup_allowance}] $inputs
        set_input_delay {*}$reference -min [expr {0 - $hold_allowance}] $inputs
    }
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    if {[llength $outputs] > 0} {
        set_output_delay {*}$reference -max $delay $outputs
        set_output_delay {*}$reference -min 0 $outputs
    }
}

# North: port parsers
port_budget $outside port_* 400 $top_input_allowance

# South: crossbar
port_budget $outside xbar_* 500 $top_input_allowance

# West: congestion links
port_budget $outside cong_* 550 $top_input_allowance

# East: AHB-Lite
port_budget $outside ahb_* 450 $top_input_allowance

# East: test
# The tester shifts at 100 MHz and takes half the shift period each way. In func
# mode the test pins are quiet, so they get a token budget and the chains may
# end anywhere along the strip.
if {$sdc_mode eq "shift"} {
    port_budget $outside scan_* 5000
} else {
    port_budget $outside scan_* 100
}

# RESET
# rst_n is asynchronous and asserts the two-flop reset synchronizer directly.
# Its path from the pin is bounded to one period.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
# The synchronizer releases the reset on the clock, so the pin needs no hold check.
set_false_path -hold -from [get_ports rst_n]
