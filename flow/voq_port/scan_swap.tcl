# SCAN FLOP SWAP
# Every DFFHQNx<n> becomes the SDFHx<n> of its threshold flavour. Both store
# the complement of D on QN, so the function is unchanged while SE is low. The
# scan flop has extra pins, so the cell is rebuilt rather than swapped.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable == "NULL"} {
    utl::error FLW 901 "scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master == "NULL"} {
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
        if {$net != "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# Every flop must be a scan flop now, or a chain would lose it
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFF} $master_name]} {
        utl::error FLW 903 "[$inst getName] is a $master_name with no scan twin"
    }
}
utl::info FLW 904 "$swapped flip-flops swapped to scan flops"
