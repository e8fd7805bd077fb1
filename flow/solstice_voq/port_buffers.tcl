# PORT BUFFERS
# Timing repair removes buffers that it finds useless, port buffers too (two
# link inputs lost theirs at global route). Each port's buffer is held.
set block [ord::get_db_block]
set held 0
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
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
utl::info FLW 950 "$held port buffers held against removal"
