# Scan chains stitched by location after global placement
#
# The flops are cut into SCAN_CHAINS columns of equal count, west to east. Each
# chain runs south down the west half of its column and back north up the east
# half, so that it starts and ends near the scan pins on the north edge. Chain c
# uses scan_in and scan_out bit SCAN_FIRST_CHAIN + c.

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set first_port 0
if {[info exists ::env(SCAN_FIRST_CHAIN)]} {
    set first_port $::env(SCAN_FIRST_CHAIN)
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Drive an output port from a net, taking out the tie cell that held it low
# and keeping a port buffer where the flow put one.
proc drive_port {bterm net} {
    set port_net [$bterm getNet]
    set driver NULL
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    set inst NULL
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
    }
    if {$inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]]} {
        set input [$inst findITerm A]
        set old_net [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        set old_net $port_net
        $bterm disconnect
        $bterm connect $net
    }
    set loads [llength [$old_net getBTerms]]
    foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    set drivers [$old_net getITerms]
    if {$loads == 0 && [llength $drivers] == 1} {
        set tie [[lindex $drivers 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old_net
        }
    }
}

# Flops west to east
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [centre $inst] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
if {$total == 0} {
    utl::error FLW 911 "no scan flops to stitch"
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set column [lrange $flops $first $last]

    # Down the west half, up the east half
    set half [expr {[llength $column] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $column 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 2 [lrange $column $half end]]
    set order [concat $down $up]

    # Stitch
    set port [expr {$first_port + $chain}]
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        utl::error FLW 912 "scan ports of chain $chain (bit $port) not found"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$port\]"]
        $scan_in connect $previous
    }
    set index 0
    foreach entry $order {
        set inst [lindex $entry 0]
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [net_of [$inst findITerm QN] "scan_chain_${chain}_$index"]
        incr index
    }
    drive_port $scan_out $previous
    utl::info FLW 913 "scan chain $chain: [llength $order] flops"
}
