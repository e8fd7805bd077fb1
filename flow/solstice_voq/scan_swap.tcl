# SCAN FLOP SWAP
# Every DFFHQNx<n> of the top becomes the SDFHx<n> of its flavour, with SE on
# scan_en. The two flops of the reset synchronizer keep their asynchronous
# reset, which no scan flop of the kit has, and stay out of the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 902 "no scan twin for $master_name"
  }

  set name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Only the synchronizer's flops may be left without a scan twin
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF} $master_name]} {
    if {![string match DFFASRHQN* $master_name] || ![string match u_reset_sync.* [$inst getName]]} {
      utl::error FLW 903 "[$inst getName] is a $master_name with no scan twin"
    }
    lappend unscanned [$inst getName]
  }
}
utl::info FLW 904 "$swapped flip-flops swapped to scan flops, [llength $unscanned] synchronizer flops left"
