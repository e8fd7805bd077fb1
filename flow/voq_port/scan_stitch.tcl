# SCAN CHAINS
# Four chains of equal length are stitched by location after the first global
# placement. The core is cut into four vertical slabs of equal flop count, one
# chain each. A chain runs down the west half of its slab and back up the east
# half, in bands of eight rows taken alternately west and east, so it starts
# and ends near the north edge where the scan ports are. SDFH has only QN, so
# every flop in a chain inverts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4
set band_height [expr {round(8 * 0.27 * $dbu)}]

proc serpentine {flops band_height downward} {
    set bands [dict create]
    foreach flop $flops {
        lassign $flop inst x y
        dict lappend bands [expr {$y / $band_height}] $flop
    }
    set order [lsort -integer [dict keys $bands]]
    if {$downward} {
        set order [lreverse $order]
    }
    set result {}
    set eastward 1
    foreach band $order {
        set members [lsort -integer -index 1 [dict get $bands $band]]
        if {!$eastward} {
            set members [lreverse $members]
        }
        lappend result {*}$members
        set eastward [expr {!$eastward}]
    }
    return $result
}

proc net_of_output {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net == "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# A driver left without loads goes, with the ties and buffers behind it.
proc remove_dead_driver {net} {
    if {$net == "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        set driver [$iterm getInst]
    }
    if {$driver == "" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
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

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 1 $flops]
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    utl::error FLW 920 "only $flop_count scan flops"
}

# STITCHING
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "chain\tposition\tinstance"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set slab [lrange $flops $first $last]
    set half [expr {[llength $slab] / 2}]
    set order [concat \
        [serpentine [lrange $slab 0 [expr {$half - 1}]] $band_height 1] \
        [serpentine [lrange $slab $half end] $band_height 0]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous == "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    set position 0
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [net_of_output $block $inst QN]
        puts $chain_file "$chain\t$position\t[$inst getName]"
        incr position
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    remove_dead_driver $old_net
    utl::info FLW 921 "scan chain $chain: [llength $order] flops"
}
close $chain_file
