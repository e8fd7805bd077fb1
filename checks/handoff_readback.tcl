set step $::env(READBACK_STEP)
set level $::env(READBACK_LEVEL)

proc report_fact {args} {
    puts "READBACK [join $args]"
}

# ABSTRACT
# The tech LEF and the abstract alone, then one instance of it in an empty
# design.
if {$step eq "lef"} {
    read_lef $::env(READBACK_TECH_LEF)
    read_lef $::env(READBACK_VIEW)
    set db [ord::get_db]
    set master [$db findMaster $level]
    if {$master eq "NULL"} {
        error "the abstract holds no macro $level"
    }
    set signal_pins 0
    set supply_pins {}
    set pin_layers {}
    foreach terminal [$master getMTerms] {
        if {[$terminal getSigType] in {POWER GROUND}} {
            lappend supply_pins [$terminal getName]
        } else {
            incr signal_pins
        }
        foreach pin [$terminal getMPins] {
            foreach box [$pin getGeometry] {
                lappend pin_layers [[$box getTechLayer] getName]
            }
        }
    }
    set obstruction_layers {}
    foreach box [$master getObstructions] {
        lappend obstruction_layers [[$box getTechLayer] getName]
    }
    # Newer databases take the technology when a chip is made, older ones not.
    if {[catch {odb::dbChip_create $db [$db getTech]} chip]} {
        set chip [odb::dbChip_create $db]
    }
    set block [odb::dbBlock_create $chip readback]
    set instance [odb::dbInst_create $block $master u_view]
    $instance setLocation 0 0
    $instance setPlacementStatus PLACED
    set outline [$instance getBBox]
    set units [$block getDbUnitsPerMicron]
    report_fact lef class [$master getType]
    report_fact lef size [expr {[$outline getDX] / double($units)}] [expr {[$outline getDY] / double($units)}]
    report_fact lef signal_pins $signal_pins
    report_fact lef supply_pins [lsort $supply_pins]
    report_fact lef pin_layers [lsort -unique $pin_layers]
    report_fact lef obstruction_layers [lsort -unique $obstruction_layers]
    report_fact lef done
}

# TIMING MODEL
# The model is linked in a netlist of one instance, whose ports take the
# model's pins, beside the tech LEF and the abstract.
proc link_model {level model} {
    read_lef $::env(READBACK_TECH_LEF)
    read_lef $::env(READBACK_ABSTRACT)
    read_liberty $model
    set cell [lindex [get_lib_cells -quiet */$level] 0]
    if {$cell eq ""} {
        error "the model holds no cell $level"
    }
    set widths {}
    set directions {}
    foreach pin [get_lib_pins -of_objects $cell] {
        set name [get_name $pin]
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
            dict lappend widths $base $bit
        } else {
            dict set widths $name {}
            set base $name
        }
        dict set directions $base [get_property $pin direction]
    }
    set wrapper $::env(READBACK_SCRATCH)/readback_top.v
    set out [open $wrapper w]
    puts $out "module readback_top ([join [dict keys $widths] {, }]);"
    set connections {}
    dict for {name bits} $widths {
        set range ""
        if {[llength $bits] > 0} {
            set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
        }
        puts $out "  [dict get $directions $name] $range$name;"
        lappend connections ".$name\($name\)"
    }
    puts $out "  $level u_view ([join $connections {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design readback_top
    return $cell
}

# Timed against clk alone, with no budgets.
if {$step eq "liberty"} {
    set cell [link_model $level $::env(READBACK_VIEW)]
    create_clock -name clk -period 1000 [get_ports clk]
    set_propagated_clock [get_clocks clk]
    set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
    set_output_delay 0 -clock clk [all_outputs]
    set clock_pin [get_lib_pins -of_objects $cell -filter "name == clk"]
    report_fact liberty library [get_name [get_property $cell library]]
    report_fact liberty pins [llength [get_lib_pins -of_objects $cell]]
    report_fact liberty clock_pin [get_property $clock_pin is_clock]
    report_fact liberty setup_paths [llength [find_timing_paths -path_delay max -group_path_count 100000]]
    report_fact liberty hold_paths [llength [find_timing_paths -path_delay min -group_path_count 100000]]
    report_fact liberty done
}

# PORT PATHS
# The same constraints on the routed level and on its model: the views' SDC,
# with budgets from the clock's source (the tree is not taken as built), and
# the derates and source latency that the model was written with.
if {$step in {ports_routed ports_model}} {
    # The model side reads the macros' Liberty too, so that the SDC's macro
    # derates find their cells. It comes after the model, because the first
    # library read sets the time unit, and the macros' is 1 ns.
    if {$step eq "ports_model"} {
        link_model $level $::env(READBACK_VIEW)
    }
    foreach library $::env(READBACK_LIBS) {
        read_liberty $library
    }
    if {$step eq "ports_routed"} {
        read_db $::env(READBACK_DB)
    }
    read_sdc $::env(READBACK_SDC)
    set_propagated_clock [all_clocks]
    unset_timing_derate
    set_clock_latency -source 0 [all_clocks]
    if {$step eq "ports_routed"} {
        set macro_views [get_lib_cells -quiet {*/fakeregfile_64x64 */fakeram7_256x32}]
        if {[llength $macro_views] > 0} {
            set_timing_derate -early -cell_delay 0.95 $macro_views
            set_timing_derate -late -cell_delay 1.05 $macro_views
        }
        read_spef $::env(READBACK_SPEF)
    }
    foreach port $::env(READBACK_PORTS) {
        set side [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
        foreach delay {max min} {
            set path [lindex [find_timing_paths $side [get_ports $port] -path_delay $delay] 0]
            if {$path eq ""} {
                report_fact port $port $delay none
            } else {
                set far_end [get_property $path [expr {$side eq "-from" ? "endpoint" : "startpoint"}]]
                report_fact port $port $delay [format %.2f [get_property $path slack]] [get_full_name $far_end]
            }
        }
    }
    report_fact ports done
}

# NETLIST, PARASITICS AND ONE MODE
if {$step eq "netlist"} {
    foreach library $::env(READBACK_LIBS) {
        read_liberty $library
    }
    foreach lef $::env(READBACK_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(READBACK_VIEW)
    link_design $level
    read_spef $::env(READBACK_SPEF)
    read_sdc $::env(READBACK_SDC)
    report_fact netlist instances [llength [get_cells *]]
    report_fact netlist clocks [get_name [all_clocks]]

    # A driver without parasitics is taken only where its net has no load.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set loaded {}
    foreach line [split $annotation \n] {
        if {![string match " *" $line]} {
            continue
        }
        set pin [get_pins -quiet [string trim $line]]
        if {$pin eq ""} {
            lappend loaded [string trim $line]
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL}} {
            continue
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] > 0 || [llength [get_ports -quiet -of_objects $net]] > 0} {
            lappend loaded [get_full_name $pin]
        }
    }
    report_fact netlist unannotated_loads [llength $loaded] [lrange $loaded 0 4]
    report_fact netlist setup_slack [format %.1f [worst_slack -max]]
    report_fact netlist hold_slack [format %.1f [worst_slack -min]]
    report_fact netlist done
}
