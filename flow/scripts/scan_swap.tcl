# Scan flop swap: every DFFHQNx* becomes the SDFHx* of the same size and threshold
#
# SDFH stores !D on QN with SE low, exactly as DFFHQN does, so the functional
# polarity is kept. With SE high it stores !SI, so every chain inverts at each
# flop. The chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set enable [$block findBTerm scan_en]
if {$enable eq "NULL"} {
    utl::error FLW 901 "scan_en port not found"
}
set enable_net [$enable getNet]

set swapped 0
set others {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} $name -> size threshold]} {
        if {[[$inst getMaster] isSequential] && ![string match ICG* $name]} {
            lappend others "[$inst getName] ($name)"
        }
        continue
    }
    # The floorplan's repair runs without the flow's list of cells kept out
    # and may take a flop to SLVT, which the leakage plan keeps to LVT and RVT.
    if {$threshold eq "SL"} {
        set threshold L
    }
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$threshold]
    if {$master eq "NULL"} {
        utl::error FLW 902 "no scan twin for $name"
    }

    # Swap
    set flop [$inst getName]
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $flop]
    [$scan findITerm D] connect $data
    [$scan findITerm CLK] connect $clock
    if {$output ne "NULL"} {
        [$scan findITerm QN] connect $output
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
}

utl::info FLW 903 "scan swap: $swapped flops replaced"
if {[llength $others]} {
    utl::error FLW 904 "flops without a scan twin: [lrange $others 0 9]"
}
