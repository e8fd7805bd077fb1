# SCAN CHAINS
# Top chain 4j+c runs from scan_in[4j+c] through a share of the top's flops,
# then chain c of u_port<2j>, a lockup latch and chain c of u_port<2j+1>, to
# scan_out[4j+c]. The chains are stitched by location after global
# placement. The top's flops are cut by x into sixteen slabs of nearly equal
# count, west to east, and slab k goes to chain k, so the west chains take
# the flops nearest the west partitions. SDFH has only QN, so every top flop
# inverts.
#
# The flops behind one clock gate stay together in one slab and follow each
# other in the chain. Their tree is balanced within itself, while gated trees
# differ by up to 40 ps. With the flops stitched by location alone, 2,250
# shift paths missed hold and took 4,300 hold buffers in W.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set chains_per_partition 4

proc scan_pin {inst name index} {
  return [$inst findITerm "$name\[$index\]"]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# A driver left without loads goes, with the ties and buffers behind it.
proc remove_dead_driver {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver eq "" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

# Nearest neighbour from the end of the chain backwards, so that the last
# flop is the one nearest the partition's scan input. Items are {name x y}.
proc nearest_order {items end_x end_y} {
  set left $items
  set order {}
  set x $end_x
  set y $end_y
  while {[llength $left] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $left {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order $item
    lassign $item name x y
  }
  return [lreverse $order]
}

# A unit is one ungated flop or the flops of one clock gate, {name x y flops}
# with x and y at its centre. The units are ordered backwards from the end
# point, and the flops of each unit backwards from the unit that follows it.
proc chain_order {units end_x end_y} {
  set order {}
  set x $end_x
  set y $end_y
  foreach unit [lreverse [nearest_order $units $end_x $end_y]] {
    set flops [nearest_order [lindex $unit 3] $x $y]
    set order [concat $flops $order]
    lassign [lindex $flops 0] inst x y
  }
  return $order
}

# PARTITIONS AND THEIR CHAINS
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [list [$inst getName] $inst]
  }
}
set partitions [lmap entry [lsort -dictionary -index 0 $partitions] {lindex $entry 1}]
if {[llength $partitions] * $chains_per_partition != 2 * $chain_count} {
  utl::error FLW 910 "[llength $partitions] partitions do not give $chain_count chains"
}

set partition_chains [dict create]
set chain_in [open $::env(TOP_PARTITION_SCAN_CHAINS)]
gets $chain_in
while {[gets $chain_in line] >= 0} {
  lassign [split $line \t] chain position name
  dict lappend partition_chains $chain $name
}
close $chain_in

# TOP FLOPS
set clock_net [[$block findBTerm clk] getNet]
set gated [dict create]
set units {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set flop [list $inst $x $y]
  set net [[$inst findITerm CLK] getNet]
  if {$net eq $clock_net} {
    lappend units [list $inst $x $y [list $flop]]
  } else {
    dict lappend gated [$net getName] $flop
  }
  incr flop_count
}
dict for {name flops} $gated {
  set x [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 1}]] / [llength $flops]}]
  set y [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 2}]] / [llength $flops]}]
  lappend units [list $name $x $y $flops]
}
set units [lsort -integer -index 1 $units]

# Units go to the chains west to east, each chain taking units until it holds
# its share of the flops.
set slabs {}
set taken 0
set chain 0
foreach unit $units {
  dict lappend slabs $chain $unit
  incr taken [llength [lindex $unit 3]]
  if {$taken >= ($chain + 1) * $flop_count / $chain_count && $chain < $chain_count - 1} {
    incr chain
  }
}

# STITCHING
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "chain\tposition\tinstance"

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pair [expr {$chain / $chains_per_partition}]
  set partition_chain [expr {$chain % $chains_per_partition}]
  set first_partition [lindex $partitions [expr {2 * $pair}]]
  set second_partition [lindex $partitions [expr {2 * $pair + 1}]]

  set first_in [scan_pin $first_partition scan_in $partition_chain]
  set first_out [scan_pin $first_partition scan_out $partition_chain]
  set second_in [scan_pin $second_partition scan_in $partition_chain]
  set second_out [scan_pin $second_partition scan_out $partition_chain]

  # Top flops
  set order [chain_order [dict get $slabs $chain] {*}[pin_centre $first_in]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  set position 0
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    puts $chain_file "$chain\t$position\t[$inst getName]"
    incr position
  }

  # First partition
  $first_in disconnect
  $first_in connect $previous
  foreach name [dict get $partition_chains $partition_chain] {
    puts $chain_file "$chain\t$position\t[$first_partition getName]/$name"
    incr position
  }

  # Lockup latch, open while clk is low, in the spine between the two
  # partitions' scan pins
  set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
  lassign [pin_centre $first_out] out_x out_y
  lassign [pin_centre $second_in] in_x in_y
  $latch setLocation [expr {($out_x + $in_x) / 2}] [expr {$out_y + 2 * $site_height}]
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect [$first_out getNet]
  [$latch findITerm CLK] connect $clock_net
  $second_in disconnect
  $second_in connect [output_net $latch Q]

  # Second partition
  foreach name [dict get $partition_chains $partition_chain] {
    puts $chain_file "$chain\t$position\t[$second_partition getName]/$name"
    incr position
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect [$second_out getNet]
  remove_dead_driver $tied
  utl::info FLW 911 "scan chain $chain: [llength $order] top flops, then\
    [$first_partition getName] and [$second_partition getName] chain $partition_chain, $position flops"
}
close $chain_file
global_connect
