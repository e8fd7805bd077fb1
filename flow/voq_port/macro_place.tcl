# MACRO PLACEMENT
# The route table and both map banks stand in a column at the west edge,
# mirrored so that their pins face east to the intake and path select. The
# eight VOQ banks stand in two columns of four at the east edge. The inner
# column faces the logic, and the outer column faces a 5 um channel whose wires
# cross the inner column on M6.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

# Macro pins are on M4 at a multiple of the track pitch from the macro's
# origin, so every macro sits on that 0.048 um grid in y. In x they sit on the
# 0.054 um site grid.
set pin_pitch  0.048
set site_width 0.054

# Stacked macros stand at least 0.08 um apart. At 0.032 and 0.048 um the M4
# shapes along their facing edges broke the M4 spacing rule.
set stack_gap 0.08

proc grid_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

proc grid_down {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc bank_index {inst} {
    if {[regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
        return $index
    }
    return 0
}

proc macros_of {block master_name pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] == $master_name && [string match $pattern [$inst getName]]} {
            lappend found [list [bank_index $inst] $inst]
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[$inst getBlock] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set route_table [macros_of $block fakeram7_256x32 *]
set map_banks   [macros_of $block fakeregfile_64x64 *u_map_store*]
set voq_banks   [macros_of $block fakeregfile_64x64 *u_voq_manager*]
if {[llength $route_table] != 1 || [llength $map_banks] != 2 || [llength $voq_banks] != 8} {
    utl::error FLW 910 "expected 1 route table, 2 map banks and 8 VOQ banks"
}

# WEST COLUMN
# Map bank 1 at the bottom, the route table in the middle and map bank 0 on
# top, centred on the core height so that the read data meets path select
# halfway up.
set west_column [list [lindex $map_banks 1] [lindex $route_table 0] [lindex $map_banks 0]]
set column_height 0.0
foreach inst $west_column {
    set column_height [expr {$column_height + [grid_up [expr {[lindex [macro_size $inst] 1] + $stack_gap}] $pin_pitch]}]
}
set x [grid_up $core_left $site_width]
set y [grid_up [expr {$core_bottom + ($core_top - $core_bottom - $column_height) / 2.0}] $pin_pitch]
foreach inst $west_column {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
    set y [expr {$y + [grid_up [expr {[lindex [macro_size $inst] 1] + $stack_gap}] $pin_pitch]}]
}

# EAST COLUMNS
# Banks 0 to 3 form the inner column and banks 4 to 7 the outer one, from the
# south edge up. The columns are flush with the core edges to within the grid,
# which leaves no room for a row.
set voq_channel 5.0
lassign [macro_size [lindex $voq_banks 0]] bank_width bank_height
set bank_pitch [grid_up [expr {$bank_height + $stack_gap}] $pin_pitch]
set outer_x [grid_down [expr {$core_right - $bank_width}] $site_width]
set inner_x [grid_down [expr {$outer_x - $voq_channel - $bank_width}] $site_width]
set bottom_y [grid_up $core_bottom $pin_pitch]
foreach inst $voq_banks {
    set index [bank_index $inst]
    set x [expr {$index < 4 ? $inner_x : $outer_x}]
    set y [expr {$bottom_y + ($index % 4) * $bank_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
}

foreach inst [concat $west_column $voq_banks] {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 911 "[$inst getName] does not fit in the core"
    }
    $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# Hard blockages cover each column with its halo and the VOQ channel, so that
# no cell lands where the pins escape or in rows too short for a tap.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
foreach column [list $west_column $voq_banks] {
    set left 1e9
    set bottom 1e9
    set right -1e9
    set top -1e9
    foreach inst $column {
        set box [$inst getBBox]
        set left   [expr {min($left, [$box xMin])}]
        set bottom [expr {min($bottom, [$box yMin])}]
        set right  [expr {max($right, [$box xMax])}]
        set top    [expr {max($top, [$box yMax])}]
    }
    odb::dbBlockage_create $block \
        [expr {max([$core xMin], $left - round($halo_x * $dbu))}] \
        [expr {max([$core yMin], $bottom - round($halo_y * $dbu))}] \
        [expr {min([$core xMax], $right + round($halo_x * $dbu))}] \
        [expr {min([$core yMax], $top + round($halo_y * $dbu))}]
}
