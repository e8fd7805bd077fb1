# PIN PLACEMENT
# Pins sit where the top's wires arrive. The port parser's intake and the clock
# take the middle of the north edge and the crossbar the middle of the south
# edge. The spine's signals to and from the top's regions fill the north edge
# on either side.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left  [expr {double([$die xMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set middle [expr {($die_left + $die_right) / 2.0}]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_name $port]
        }
    }
    return [lsort -dictionary $names]
}

proc edge_span {edge from to} {
    return [format "%s:%.3f-%.3f" $edge $from $to]
}

# NORTH, MIDDLE
set_io_pin_constraint -pin_names [port_names clk] \
    -region [edge_span top [expr {$middle - 0.5}] [expr {$middle + 0.5}]]
set_io_pin_constraint -pin_names [port_names {port_*}] \
    -region [edge_span top [expr {$middle - 10.0}] [expr {$middle + 10.0}]]

# SOUTH, MIDDLE
set_io_pin_constraint -pin_names [port_names {xbar_*}] \
    -region [edge_span bottom [expr {$middle - 16.0}] [expr {$middle + 16.0}]]

# NORTH, WEST SIDE
# Map writes and backlog levels feed the map banks and path select on the west.
set_io_pin_constraint -pin_names [port_names {map_* bl_level*}] \
    -region [edge_span top [expr {$die_left + 2.0}] [expr {$middle - 11.0}]]

# NORTH, EAST SIDE
set_io_pin_constraint -pin_names [port_names {bl_enq_* bl_deq_* cfg_* rst_n scan_*}] \
    -region [edge_span top [expr {$middle + 11.0}] [expr {$die_right - 2.0}]]
