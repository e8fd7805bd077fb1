set block [ord::get_db_block]

# SCAN FLOPS
# The swap comes first, so that the regions take the scan flops.
source [file join [file dirname [info script]] scan_swap.tcl]

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# OUTLINE
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set die_y1 [[$block getDieArea] yMax]

set west_width [dbu $::env(TOP_WEST_WIDTH)]
set centre_width [dbu $::env(TOP_CENTRE_WIDTH)]
set east_width [dbu $::env(TOP_EAST_WIDTH)]
set channel_width [dbu $::env(TOP_CHANNEL_WIDTH)]
set halo [dbu $::env(TOP_HALO)]

# Partition origins go on a column grid common to the placement sites and the
# M5 tracks, so that every partition pin lies on a top-level M5 track.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set m5_pitch [[[ord::get_db_tech] findLayer M5] getPitch]
set column_grid $site_width
while {$column_grid % $m5_pitch != 0} {
  incr column_grid $site_width
}

proc snap_up {x grid} {
  return [expr {(($x + $grid - 1) / $grid) * $grid}]
}

# PARTITIONS
set partition_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TOP_PARTITION_CELL)} {
    lappend partition_names [$inst getName]
  }
}
set partition_names [lsort -dictionary $partition_names]
if {[llength $partition_names] != 8} {
  error "expected 8 instances of $::env(TOP_PARTITION_CELL), found [llength $partition_names]"
}

set partition_master [[$block findInst [lindex $partition_names 0]] getMaster]
set partition_width [$partition_master getWidth]
set partition_height [$partition_master getHeight]
set partition_y [expr {$core_y0 + [dbu $::env(TOP_SOUTH_BAND)]}]
set partition_top [expr {$partition_y + $partition_height}]

set west_x1 [expr {$core_x0 + $west_width}]
set x [expr {$west_x1 + $halo}]
foreach name $partition_names {
  if {$name eq [lindex $partition_names 4]} {
    set centre_x0 [expr {$x - $channel_width + $halo}]
    set centre_x1 [expr {$centre_x0 + $centre_width}]
    set x [expr {$centre_x1 + $halo}]
  }
  set x [snap_up $x $column_grid]
  lappend partition_x $x
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setOrigin $x $partition_y
  $inst setPlacementStatus FIRM
  puts "Partition $name at ([um $x], [um $partition_y])"
  set x [expr {$x + $partition_width + $channel_width}]
}
set east_x0 [expr {$x - $channel_width + $halo}]

# The east region takes what is left of the core. A partition outline other
# than the one the die was sized for shows up here.
set east_actual [expr {$core_x1 - $east_x0}]
if {abs($east_actual - $east_width) > $column_grid} {
  set die_width [expr {[[$block getDieArea] xMax] + $east_width - $east_actual}]
  error "east region is [um $east_actual] um wide, not $::env(TOP_EAST_WIDTH);\
    the die must be [um $die_width] um wide for this partition outline"
}

# Snapping to the column grid widens the channels a little.
set widest_channel 0
foreach left {0 1 2 4 5 6} {
  set gap [expr {[lindex $partition_x $left+1] - [lindex $partition_x $left] - $partition_width}]
  set widest_channel [expr {max($widest_channel, $gap)}]
}
set spine_height [expr {$die_y1 - $partition_top}]
foreach {label width} [list spine $spine_height channel $widest_channel] {
  if {$width > [dbu 12.0]} {
    error "$label is [um $width] um wide, above the 12 um limit of a plain channel"
  }
}

# PINS
source [file join [file dirname [info script]] pins.tcl]

# REGIONS
# Each module of the top goes to the region of its part of the data flow.
# The candidate copy stands with the link intake, because all 16 link heads
# look up their group in it within one cycle. The register file stands with
# the AHB-Lite slave: a write arrives 450 ps into the cycle and must land
# within it, while the centre reads the registers from their outputs. The
# partition reset registers stand in the centre, at the same reach from
# every partition.
set region_modules {
  west   {u_link_intake u_candidate_table u_upstream_forward}
  centre {u_backlog_sum u_msg_combine u_map_time u_age_sweep u_reset_distribution}
  east   {u_ahb_slave u_top_registers u_config_master u_reset_sync}
}
set region_boxes [dict create \
  west   [list $core_x0 $core_y0 $west_x1 $core_y1] \
  centre [list $centre_x0 $core_y0 $centre_x1 $partition_top] \
  east   [list $east_x0 $core_y0 $core_x1 $core_y1]]

foreach region_name [dict keys $region_boxes] {
  set region [odb::dbRegion_create $block $region_name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[dict get $region_boxes $region_name]
  dict set groups $region_name [odb::dbGroup_create $region $region_name]
  dict set cell_area $region_name 0
  dict set cell_count $region_name 0
}

set cells {}
set region_of [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lappend cells $inst
  set module [lindex [split [string map {\\ ""} [$inst getName]] "./"] 0]
  foreach {region_name modules} $region_modules {
    if {$module in $modules} {
      dict set region_of $inst $region_name
    }
  }
}
set named [dict size $region_of]

# The reset registers of W and E (RESET_WEST and RESET_EAST of the RTL, bits
# 8 and 10) stand in their regions, because the ready outputs that they gate
# (cong_in_ready, ahb_hreadyout) must leave within the port budgets. From C,
# cong_in_ready missed its 550 ps budget by 27 ps after placement.
foreach {bit region_name} {8 west 10 east} {
  set found 0
  foreach inst $cells {
    if {[string first "u_reset_distribution.rst_out_n\[$bit\]" [string map {\\ ""} [$inst getName]]] == 0} {
      dict set region_of $inst $region_name
      incr found
    }
  }
  if {$found != 1} {
    error "found $found reset registers for bit $bit of u_reset_distribution, not 1"
  }
}

# Synthesis names each cell after its module. What is left of the top module
# itself is mostly the inverters that turn a register's QN into the Q that
# another module reads. Such a gate joins the region of the cell that drives
# it, so that a broadcast leaves its own region as one net. A gate driven only
# by partitions joins the region of its loads instead. Pins on the west and
# east edges count for their regions, and wide nets (clock, resets) are left
# out.
set west_x 0
set east_x [[$block getDieArea] xMax]
set glue {}
foreach inst $cells {
  if {![dict exists $region_of $inst]} {
    lappend glue $inst
  }
}

set drivers [dict create]
set loads [dict create]
foreach inst $glue {
  dict set drivers $inst {}
  dict set loads $inst {}
}
foreach net [$block getNets] {
  set members [concat [$net getITerms] [$net getBTerms]]
  if {[llength $members] < 2 || [llength $members] > 64} {
    continue
  }
  set source {}
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set source $inst
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $inst
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    if {[$box xMin] <= $west_x} {
      set port_region west
    } elseif {[$box xMax] >= $east_x} {
      set port_region east
    } else {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set source $port_region
    } else {
      lappend sinks $port_region
    }
  }
  foreach sink $sinks {
    if {$source ne "" && [dict exists $drivers $sink]} {
      dict lappend drivers $sink $source
    }
  }
  if {$source ne "" && [dict exists $loads $source]} {
    dict lappend loads $source {*}$sinks
  }
}

proc region_vote {members} {
  upvar region_of region_of
  set votes [dict create]
  foreach member $members {
    if {$member in {west east}} {
      dict incr votes $member
    } elseif {[dict exists $region_of $member]} {
      dict incr votes [dict get $region_of $member]
    }
  }
  set best ""
  set best_count 0
  dict for {region_name count} $votes {
    if {$count > $best_count} {
      set best $region_name
      set best_count $count
    }
  }
  return $best
}

# A gate that drives a north or south pin (the reset gate of a partition's
# ready) stays out of every region, so that it is placed at that pin.
set at_pins 0
foreach inst $glue {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      set box [$bterm getBBox]
      if {[$box xMin] > $west_x && [$box xMax] < $east_x} {
        dict set region_of $inst none
        incr at_pins
      }
    }
  }
}

set by_driver 0
set by_load 0
foreach {side counter} {drivers by_driver loads by_load} {
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst $glue {
      if {[dict exists $region_of $inst]} {
        continue
      }
      set region_name [region_vote [dict get [set $side] $inst]]
      if {$region_name ne ""} {
        dict set region_of $inst $region_name
        incr $counter
        set changed 1
      }
    }
  }
}

# Anything still open joins the centre, the same reach from every partition.
set by_default 0
foreach inst $glue {
  if {![dict exists $region_of $inst]} {
    dict set region_of $inst centre
    incr by_default
  }
}

# Flops count at the area of their scan twins, so that the outline holds once
# scan is inserted.
proc sized_area {master} {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavour]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  return [expr {[$master getWidth] * [$master getHeight]}]
}

foreach inst $cells {
  set region_name [dict get $region_of $inst]
  if {$region_name eq "none"} {
    continue
  }
  [dict get $groups $region_name] addInst $inst
  dict incr cell_count $region_name
  dict incr cell_area $region_name [sized_area [$inst getMaster]]
}
puts "Region members: $named by module name, of the top's glue $by_driver by driver,\
  $by_load by load and $by_default by default; $at_pins gates stand at their pins"

# Utilization against the target
foreach region_name [dict keys $region_boxes] {
  lassign [dict get $region_boxes $region_name] x0 y0 x1 y1
  set box_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  set area [dict get $cell_area $region_name]
  set target_width [expr {$area / ($::env(TOP_UTILIZATION) * ($y1 - $y0))}]
  puts [format "Region %-6s %6d cells %9.1f um2 in %7.3f x %7.3f um: utilization %.3f, %.3f um wide at %.2f" \
    $region_name [dict get $cell_count $region_name] [expr {$area / 1e6}] \
    [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] [expr {$area / $box_area}] \
    [um [expr {round($target_width)}]] $::env(TOP_UTILIZATION)]
}

# PLAIN CHANNELS
# Every cell of the netlist belongs to a region, so the only cells that reach
# the spine are the repeaters and clock buffers that the placer, repair and
# tree steps add, which join no region. The spine is left without a blockage:
# under a soft one, global placement found no room for the buffers it adds
# itself and spilled them over the partitions. The channels between
# partitions and the halos have no rows, so no cell can stand there.
puts "Spine [um $spine_height] um, channels up to [um $widest_channel] um, halo [um $halo] um"

