# HOLD BUFFER RECOVERY
# The layout tool's hold repair at global route goes on padding ends long
# after its worst end stops improving: of 2,600 buffers, 1,800 went in while
# the worst end stood still, most of them on partition outputs that the
# timer shows 30 ps and more above the margin without them. A hold buffer
# comes out again where the hold slack through it, less its own delay,
# stays above the margin with some to spare, and setup through it too.
# Slacks are read afresh after each removal, so a chain gives up only what its
# ends can afford.
proc recover_hold_buffers {margin setup_margin spare} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]] && ![$inst isDoNotTouch]} {
      lappend names [$inst getName]
    }
  }
  set removed 0
  set refused 0
  foreach name $names {
    set input [get_pins $name/A]
    set output [get_pins $name/Y]
    set values [list [get_property $output slack_min_rise] [get_property $output slack_min_fall] \
      [get_property $output slack_max_rise] [get_property $output slack_max_fall] \
      [get_property $output arrival_max_rise] [get_property $input arrival_max_rise] \
      [get_property $output arrival_max_fall] [get_property $input arrival_max_fall]]
    if {[lsearch -not -regexp $values {^-?[0-9.]+(e[-+]?[0-9]+)?$}] >= 0} {
      continue
    }
    lassign $values slack_rise slack_fall setup_rise setup_fall output_rise input_rise output_fall input_fall
    set slack [expr {min($slack_rise, $slack_fall)}]
    set setup [expr {min($setup_rise, $setup_fall)}]
    set delay [expr {max($output_rise - $input_rise, $output_fall - $input_fall)}]
    if {$slack - $delay >= $margin + $spare && $setup >= $setup_margin + $spare} {
      remove_buffers $name
      if {[$block findInst $name] eq "NULL"} {
        incr removed
      } else {
        incr refused
      }
    }
  }
  return [list [llength $names] $removed $refused]
}
