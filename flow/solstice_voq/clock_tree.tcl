set block [ord::get_db_block]
set db [ord::get_db]

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# Setup from scan_en stays out of view here too, where the tree builder
# times data paths.
source [file join [file dirname [info script]] scan_enable.tcl]

# CLOCK WIRES
# The platform prices clock wires at about 51 ohm/um, while the trunk and the
# trees are routed on M4 and above. M5's values are used instead.
set_wire_rc -clock -layer M5

# SOURCE AND SINKS
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

set partition_pins {}
set latch_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    lappend partition_pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax] $iterm]
  } elseif {[string match DLL* $master_name]} {
    lappend latch_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
set partition_pins [lsort -integer -index 0 $partition_pins]
if {[llength $partition_pins] != 8} {
  utl::error FLW 930 "clk reaches [llength $partition_pins] partition pins, not 8"
}

# The root stands midway between the two halves' nodes, so that both halves
# have the same length of wire. The partitions stand symmetrically about the
# port, so this is the port's place to within two sites.
set root_x [expr {([lindex $partition_pins 0 0] + [lindex $partition_pins 3 0] + \
  [lindex $partition_pins 4 0] + [lindex $partition_pins 7 0]) / 4}]

# Trunk cells stand in the middle of the spine, between the partitions' north
# edge and the die's.
set partition_top [lindex $partition_pins 0 1]
set die_top [[$block getDieArea] yMax]
set trunk_y [expr {($partition_top + $die_top) / 2}]

# CELLS BY HAND
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_R]
set node_master [$db findMaster BUFx16f_ASAP7_75t_R]
set repeater_spacing [dbu $::env(TOP_CLOCK_REPEATER_SPACING)]
set ::clock_trunk_cells {}

proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set x [expr {$x - [$master getWidth] / 2}]
  $inst setLocation [expr {$x - $x % $site_width}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  lappend ::clock_trunk_cells $inst
  return $output_net
}

# A wire longer than the repeater spacing gets evenly spaced repeaters, so
# that every branch of a level has the same count and length. The wire runs
# through the x positions given, in turn.
proc repeated_wire {name master xs y input_net spacing} {
  set length 0
  foreach from [lrange $xs 0 end-1] to [lrange $xs 1 end] {
    set length [expr {$length + abs($to - $from)}]
  }
  set count [expr {int(ceil($length / double($spacing))) - 1}]
  set net $input_net
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / ($count + 1)}]
    foreach from [lrange $xs 0 end-1] to [lrange $xs 1 end] {
      set leg [expr {abs($to - $from)}]
      if {$along <= $leg} {
        set x [expr {$from + ($to > $from ? $along : -$along)}]
        break
      }
      set along [expr {$along - $leg}]
    }
    set net [clock_buffer ${name}_repeater$index $master $x $y $net]
  }
  return $net
}

# ROOT
set root_net [clock_buffer clk_root $node_master $root_x $trunk_y $clock_net]

# PARTITION TRUNK
# A binary tree over the eight partition pins, west to east. Each node
# stands midway between the outermost pins below it, so the four paths of a
# half see the same wire and the same cells. The partitions stand on an even
# pitch on either side of C, so both halves are alike.
proc trunk_branch {name pins from_x input_net masters y spacing} {
  lassign $masters master node_master
  set node_x [expr {([lindex $pins 0 0] + [lindex $pins end 0]) / 2}]
  set net [repeated_wire $name $master [list $from_x $node_x] $y $input_net $spacing]
  if {[llength $pins] == 2} {
    set net [clock_buffer $name $node_master $node_x $y $net]
    foreach pin $pins {
      [lindex $pin 2] disconnect
      [lindex $pin 2] connect $net
    }
    return [list [list $node_x $net]]
  }
  set net [clock_buffer $name $master $node_x $y $net]
  set half [expr {[llength $pins] / 2}]
  return [concat \
    [trunk_branch ${name}0 [lrange $pins 0 $half-1] $node_x $net $masters $y $spacing] \
    [trunk_branch ${name}1 [lrange $pins $half end] $node_x $net $masters $y $spacing]]
}

# Each half of the trunk can first run away from its partitions and back, as
# wire in place of the delay cells that the balance puts in front of it.
# Delay cells scale by 2.05 from FF to SS, against 1.7 for the branches, so
# they leave the partitions some ps early at FF.
set detour [dbu [expr {$::env(TOP_CLOCK_TRUNK_DETOUR) / 2.0}]]
set pair_nodes {}
foreach {name first last turn} [list clk_trunk0 0 3 [expr {$root_x + $detour}] clk_trunk1 4 7 [expr {$root_x - $detour}]] {
  set pins [lrange $partition_pins $first $last]
  set node_x [expr {([lindex $pins 0 0] + [lindex $pins end 0]) / 2}]
  set net [repeated_wire ${name}_detour $trunk_master [list $root_x $turn $node_x] $trunk_y $root_net \
    $repeater_spacing]
  lappend pair_nodes {*}[trunk_branch $name $pins $node_x $net \
    [list $trunk_master $node_master] $trunk_y $repeater_spacing]
}

# LOCKUP LATCHES
# Each closes on the rising edge at its partition pair's pin arrival, well
# before the partition registers that launch into it, so it hangs on the
# node of that pair. The latches of a pair get a buffer of their own beside
# them: hung on the node's net with the partition pins, their clock edges
# were 63 ps at TT, over the limit of 60.
set pair_latches {}
foreach iterm $latch_pins {
  lassign [[$iterm getInst] getLocation] x y
  set nearest [lindex [lsort -integer -index 0 [lmap node $pair_nodes {
    list [expr {abs($x - [lindex $node 0])}] $node
  }]] 0 1]
  dict lappend pair_latches $nearest $iterm
}
set latch_master [$db findMaster BUFx4f_ASAP7_75t_R]
set pair_index 0
dict for {node iterms} $pair_latches {
  lassign $node node_x node_net
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set latch_net [clock_buffer clk_lockup$pair_index $latch_master $x $y $node_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $latch_net
  }
  incr pair_index
}

# REGISTER BRANCHES
# Each region's registers hang on one branch net, and its clock gates on
# another, each fed from the root by a repeated wire in the spine. The tree
# builder grows a tree below each, and the clock repair step delays each
# branch so that its registers see the partitions' own register arrival.
#
# Every branch wire is as long as the one to the farthest region. C lies
# under the root, and its branch runs east and back. Built of delay cells
# alone, C came out 28 ps late at SS and 12 ps early at FF against the
# partitions, because cells slow down more from FF to SS than wire does.
proc region_of {inst branch_x} {
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    return [$group getName]
  }
  lassign [$inst getLocation] x y
  set nearest {}
  dict for {region_name region_x} $branch_x {
    lappend nearest [list [expr {abs($x - $region_x)}] $region_name]
  }
  return [lindex [lsort -integer -index 0 $nearest] 0 1]
}

set branch_x {}
set branch_length 0
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set region_x [expr {([$box xMin] + [$box xMax]) / 2}]
  dict set branch_x [$region getName] $region_x
  set branch_length [expr {max($branch_length, abs($region_x - $root_x))}]
}

set branch_nets {}
set gated_nets {}
foreach iterm $register_pins {
  set inst [$iterm getInst]
  set region_name [region_of $inst $branch_x]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set branch clk_${region_name}_gates
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  } else {
    set branch clk_$region_name
  }
  if {![dict exists $branch_nets $branch]} {
    set region_x [dict get $branch_x $region_name]
    set turn_x [expr {$region_x + ($branch_length - abs($region_x - $root_x)) / 2}]
    set net [repeated_wire $branch $trunk_master [list $root_x $turn_x $region_x] $trunk_y $root_net \
      $repeater_spacing]
    dict set branch_nets $branch [clock_buffer $branch $trunk_master $region_x $trunk_y $net]
  }
  $iterm disconnect
  $iterm connect [dict get $branch_nets $branch]
}

# GATED LEAVES
# Each clock gate drives two buffers, one at the middle of the north and one
# of the south half of its 16 registers, and the gate stands between them.
# Trees grown below the gates by the tree builder came out one to three
# levels deep for the same registers, so that the gated registers spread over
# 100 ps at SS and pulled the mean of the top's registers 35 ps late. One
# buffer for all 16 (BUFx12f or BUFx16f) left the farthest clock pins at 65
# ps of slew at TT, over up to 170 um of wire. The gate is upsized to drive
# the two buffers: an ICGx1 made the gated registers 70 ps later.
proc middle {iterms} {
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set leaf_master [$db findMaster BUFx12f_ASAP7_75t_R]
set gate_master [$db findMaster ICGx3_ASAP7_75t_R]
set leaf_index 0
foreach gated_net $gated_nets {
  set sinks {}
  set gate ""
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend sinks [list [lindex [[$iterm getInst] getLocation] 1] $iterm]
    }
  }
  set sinks [lmap sink [lsort -integer -index 0 $sinks] {lindex $sink 1}]
  set half [expr {[llength $sinks] / 2}]
  lassign [middle $sinks] x y
  $gate swapMaster $gate_master
  $gate setLocation [expr {$x - [$gate_master getWidth] / 2}] $y
  foreach part [list [lrange $sinks 0 $half-1] [lrange $sinks $half end]] {
    lassign [middle $part] x y
    set leaf_net [clock_buffer clk_gate_leaf$leaf_index $leaf_master $x $y $gated_net]
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    incr leaf_index
  }
  $gated_net setDoNotTouch 1
}

# GATE TREE
# The clock gates of a region hang on cluster buffers, each at the middle of
# 16 gates, and the region's gate branch buffer stands at the middle of all
# its gates and drives the clusters. The tree builder grew four levels of
# small buffers down to the gates instead, whose routed arrivals spread over
# 55 ps at SS against 13 ps in its own estimate.
proc split_in_halves {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width > $height ? 0 : 1}]
  set sorted [lmap pair [lsort -integer -index 0 [lmap iterm $iterms {
    list [lindex [[$iterm getInst] getLocation] $axis] $iterm
  }]] {lindex $pair 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_in_halves [lrange $sorted 0 $half-1] $size] \
    [split_in_halves [lrange $sorted $half end] $size]]
}

set cluster_master [$db findMaster BUFx16f_ASAP7_75t_R]
set gate_branches {}
set cluster_index 0
dict for {branch net} $branch_nets {
  if {![string match *_gates $branch]} {
    continue
  }
  lappend gate_branches $branch
  set gate_pins [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  set branch_inst [$block findInst $branch]
  $branch_inst swapMaster $node_master
  lassign [middle $gate_pins] x y
  $branch_inst setLocation [expr {$x - [$node_master getWidth] / 2}] $y
  foreach cluster [split_in_halves $gate_pins $::env(TOP_CLOCK_GATE_CLUSTER)] {
    lassign [middle $cluster] x y
    set cluster_net [clock_buffer clk_gate_cluster$cluster_index $cluster_master $x $y $net]
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect $cluster_net
    }
    incr cluster_index
  }
}

# REGIONS
# The fenced regions have served placement. Left in place, they keep the tree
# builder's cells out, so that the leaves stood in the spine and drove edges
# of 300 ps into the regions. They are removed before the tree is built.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# The cells placed by hand are legalized where they stand, then made firm,
# because the tree builder otherwise moves them along the spine, up to 340 um
# in one trial. They and every net between them are marked untouchable once
# wired, so that the tree builder and the repairs leave them as they are.
# The branch nets that get a tree stay free for the tree builder.
set tree_branch_nets [dict values [dict remove $branch_nets {*}$gate_branches]]
detailed_placement
foreach inst $::clock_trunk_cells {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  set net [[$inst findITerm Y] getNet]
  if {$net ni $tree_branch_nets} {
    $net setDoNotTouch 1
  }
}
global_connect

# SPINE RULE
# The clock runs along the spine keep signal wires three tracks away. On
# their neighbouring tracks the coupling was up to twice their grounded
# capacitance, and more on the busy east half of the spine than on the west.
# The branch and cluster nets in the regions are left free: with the rule
# there, W's crowding cost 15 ps of setup and 1 ps of hold.
if {[env_var_exists_and_non_empty TOP_CLOCK_SPINE_RULE]} {
  create_ndr -name clock_spine {*}$::env(TOP_CLOCK_SPINE_RULE)
  set ::clock_spine_nets {}
  foreach inst $::clock_trunk_cells {
    set name [[[$inst findITerm Y] getNet] getName]
    if {[regexp {^clk_(root|trunk\d*(_detour)?(_repeater\d+)?|(west|west_gates|centre|east)_repeater\d+)_net$} $name]} {
      assign_ndr -ndr clock_spine -net $name
      lappend ::clock_spine_nets $name
    }
  }
  utl::info FLW 932 "spine rule $::env(TOP_CLOCK_SPINE_RULE) on [llength $::clock_spine_nets] clock nets"

  # The layout tool's own settings keep these nets on the spine's layers.
  if {[info exists ::env(TOP_CLOCK_SPINE_SETTINGS)]} {
    source $::env(TOP_CLOCK_SPINE_SETTINGS)
  }
}

# TREES
# The tree builder grows a tree on each register branch net. Without the list
# it would buffer the trunk again. The trees get no
# non-default rule: with double spacing on 820 clock nets, global routing
# asked up to 142% of the vertical tracks in W and overflowed by 25,000
# tracks. Without it, 8 gcell edges stayed over their adjusted capacity.
set tree_nets [lmap net $tree_branch_nets {$net getName}]
set ::env(CTS_ARGS) [concat [list -clk_nets $tree_nets -apply_ndr none] [env_var_or_empty CTS_ARGS]]
set ::clock_branches [dict keys $branch_nets]
set ::clock_branch_nets {}
dict for {branch net} $branch_nets {
  lappend ::clock_branch_nets [$net getName]
  set ::clock_branch_of_net([$net getName]) $branch
}
utl::info FLW 931 "clock trunk: [llength $pair_nodes] pair nodes, [llength $latch_pins] lockup latches,\
  branches [join $::clock_branches {, }], [llength $gated_nets] gated nets"
