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

# Port buffer
# Scan ports are joined after the flow has buffered its ports, so each gets a
# buffer of its own here, placed just inside the core below its pin and
# legalized with the rest.
proc port_buffer {bterm name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
    set buffer [odb::dbInst_create $block $master $name]
    lassign [$bterm getFirstPinLocation] found x y
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Drive an output port from a net, through the flow's port buffer where it
# put one and through a new one otherwise, and take out the tie cell that
# held the port low. The new buffer's name has no brackets, which extraction
# would read as a bus bit and leave the nets on its pins unannotated.
proc drive_port {bterm net name} {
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
        set tie_net [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        set tie_net $port_net
        if {$driver ne "NULL"} {
            $driver disconnect
        }
        set buffer [port_buffer $bterm $name]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
    }

    # Tie cell left without loads
    if {$tie_net eq "NULL" || $tie_net eq $port_net} {
        if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$driver getInst]
        }
        return
    }
    set loads [llength [$tie_net getBTerms]]
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    set drivers [$tie_net getITerms]
    if {$loads == 0 && [llength $drivers] == 1} {
        set tie [[lindex $drivers 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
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
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$port\]"]
        $scan_in connect $port_net
    }
    set buffer [port_buffer $scan_in "scan_in_${port}_buffer"]
    [$buffer findITerm A] connect $port_net
    set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
    [$buffer findITerm Y] connect $previous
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
    drive_port $scan_out $previous "scan_out_${port}_buffer"
    utl::info FLW 913 "scan chain $chain: [llength $order] flops"
}
