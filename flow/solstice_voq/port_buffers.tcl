# PORT BUFFERS
# Timing repair removes buffers that it finds useless, port buffers too (two
# link inputs lost theirs at global route), so each port's buffer is held.
# The buffers of the west and east pins join the region there. Left outside,
# they were placed in the south band beside the fences, and the link wires
# that ran to them overflowed the band under u_port0.
set block [ord::get_db_block]
set die [$block getDieArea]
set held 0
set joined 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  $inst setDoNotTouch 1
  incr held

  set box [$bterm getBBox]
  set region_name ""
  if {[$box xMin] <= [$die xMin]} {
    set region_name west
  } elseif {[$box xMax] >= [$die xMax]} {
    set region_name east
  }
  if {$region_name ne ""} {
    set group [$block findGroup $region_name]
    if {$group eq "NULL"} {
      utl::error FLW 951 "no group $region_name for the buffer of [$bterm getName]"
    }
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr joined
    }
  }
}
utl::info FLW 950 "$held port buffers held against removal, $joined of them joined to the west or east region"
