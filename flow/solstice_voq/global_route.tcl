source [file join [file dirname [info script]] clock_balance.tcl]

# ESTIMATES
# The layout tool's own estimate settings, where the build gives any.
if {[info exists ::env(TOP_ESTIMATE_SETTINGS)]} {
  source $::env(TOP_ESTIMATE_SETTINGS)
}

# SOUTH BAND BUFFERS
# The repairs put some buffers of the scan enable tree into the south band
# under u_port0, up to 60 um east of the registers in the west region that
# they drive. Their wires then run west along the band, which is the
# tightest spot of the die, and global route overflowed there. Such buffers
# are moved to the middle of their loads.
set block [ord::get_db_block]
set band_top [lindex [[$block findInst u_port0] getLocation] 1]
set west_edge [lindex [[$block findInst u_port0] getLocation] 0]
set moved 0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  if {$y >= $band_top || [$master isBlock] || [$inst isFixed] || [$inst isDoNotTouch] ||
      ![string match BUF* [$master getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] load_x load_y
      lappend xs $load_x
      lappend ys $load_y
    }
  }
  if {[llength $xs] == 0 || [llength [[[$inst findITerm Y] getNet] getBTerms]] > 0 ||
      [tcl::mathfunc::max {*}$xs] >= $west_edge} {
    continue
  }
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  incr moved
}
detailed_placement
utl::info FLW 949 "$moved buffers in the south band moved to their loads in the west region"

# CLOCK TRIM
# A first route gives the clock its routed layers. The gated leaves are sized
# again and the delay cells counted again on its estimates, before the route
# that the repairs use.
set ::clock_tree_built 1
read_sdc $::env(PORT_CONSTRAINTS)
source [file join [file dirname [info script]] scan_enable.tcl]
set_propagated_clock [all_clocks]
find_clock_branches
global_route -allow_congestion
estimate_parasitics -global_routing
set report $::env(REPORTS_DIR)/5_global_route_clock.rpt
file delete $report
write_clock_balance $report "GLOBAL ROUTE"
balance_gated_leaves
global_route -allow_congestion
estimate_parasitics -global_routing
trim_clock_branches
global_route -allow_congestion
estimate_parasitics -global_routing
write_clock_balance $report "TRIMMED"

# CONSTRAINTS WITH THE REPAIRED TREE
# The port budgets are taken again from the mean clock arrival, now that the
# tree is repaired and placed. Sign-off picks its reference register on the
# routed tree, and with the one picked before the tree's repair, inputs into
# E missed hold there by 10 ps at FF while the flow saw them met.
read_sdc $::env(PORT_CONSTRAINTS)
source [file join [file dirname [info script]] scan_enable.tcl]
set_propagated_clock [all_clocks]

# REPAIR SETTINGS
# The layout tool's own settings for the repair, where the build gives any.
if {[info exists ::env(TOP_REPAIR_SETTINGS)]} {
  source $::env(TOP_REPAIR_SETTINGS)
}

# HOLD BUFFERS
# The platform bars every cell named "xp", the hold buffers HB1xp67 to
# HB4xp67 with them. The repair at global route may use these four, which give
# two to three times a BUFx2's delay at FF. Freed from the start, they also
# became port, slew and setup buffers, and port buffers of HB1xp67 escaped the
# hold on port buffers (port_buffers.tcl).
unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]
