# Scan shift simulation of a stitched netlist: every chain must pass a random
# pattern from scan_in to scan_out after as many edges as it has flops,
# inverted once per flop, since the scan flops have only QN.
#
# Usage: tclsh scripts/scan_shift.tcl road_tile [TILE_NETLIST]
#        tclsh scripts/scan_shift.tcl abelia_sc [TOP_NETLIST [TILE_NETLIST]]
# The netlists default to each level's final netlist as sign-off exports it.

set root [pwd]
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
    set flow_home $::env(FLOW_HOME)
}
set threads 3
if {[info exists ::env(CHECK_THREADS)]} {
    set threads $::env(CHECK_THREADS)
}
set tile_final build/signoff/road_tile/layout/final.v
set top_final build/signoff/abelia_sc/layout/final.v

proc fail {message} {
    puts "FAIL $message"
    puts "SCAN SHIFT FAIL"
    exit 1
}

# Inputs
set level [lindex $argv 0]
if {$level eq "road_tile"} {
    set tile_netlist [expr {[llength $argv] > 1 ? [lindex $argv 1] : $tile_final}]
    set netlists [list $tile_netlist]
    set chains 4
} elseif {$level eq "abelia_sc"} {
    set top_netlist [expr {[llength $argv] > 1 ? [lindex $argv 1] : $top_final}]
    set tile_netlist [expr {[llength $argv] > 2 ? [lindex $argv 2] : $tile_final}]
    set netlists [list $top_netlist $tile_netlist]
    set chains 40
} else {
    fail "level must be road_tile or abelia_sc, not '$level'"
}
foreach netlist $netlists {
    if {![file readable $netlist]} {
        fail "cannot read $netlist"
    }
}
set work [file join $root build checks scan_$level]
file mkdir $work

# Cell models
# The kit's combinational models are used as they stand, without the UDP
# tables that some of the files end with. The kit ships them for RVT only,
# so each is copied under the LVT and SLVT names too.
set models {}
foreach group {AO INVBUF OA SIMPLE} {
    set path [lindex [glob -nocomplain $flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_${group}_RVT_TT_*.v] 0]
    if {$path eq ""} {
        fail "no $group cell models under $flow_home/platforms/asap7/verilog/stdcell"
    }
    lappend models $path
}
lappend models [file join $root tests scan_cells.v]
set cells [open [file join $work cells.v] w]
foreach path $models {
    set text [read [open $path]]
    regsub -all {\nprimitive .*?\nendprimitive} $text "\n" text
    foreach vt {R L SL} {
        regsub -all {_ASAP7_75t_R\M} $text "_ASAP7_75t_$vt" copy
        puts $cells $copy
    }
}
close $cells

# Flops in each netlist
proc count_flops {netlist} {
    set count 0
    foreach line [split [read [open $netlist]] \n] {
        if {[regexp {^\s*SDFH\w+_ASAP7_75t_\w+\s} $line]} {
            incr count
        }
    }
    return $count
}

# Planned chain lengths
# The stitch cuts a level's flops into equal columns, the first chain taking
# the floor of its share. A top chain 4j + c runs through chain c of two tiles.
proc planned {total chains} {
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend lengths [expr {($chain + 1) * $total / $chains - $chain * $total / $chains}]
    }
    return $lengths
}
set tile_flops [count_flops $tile_netlist]
set tile_lengths [planned $tile_flops 4]
if {$level eq "road_tile"} {
    set lengths $tile_lengths
    set total $tile_flops
    set sources [list $tile_netlist]
    set detail "$tile_flops flops"
} else {
    set top_flops [count_flops $top_netlist]
    set lengths {}
    for {set pair 0} {$pair < 8} {incr pair} {
        foreach length $tile_lengths {
            lappend lengths [expr {2 * $length}]
        }
    }
    set lengths [concat $lengths [planned $top_flops 8]]
    set total [expr {$top_flops + 16 * $tile_flops}]
    set sources [list $top_netlist $tile_netlist [file join $root sim fakeregfile_64x64.v]]
    set detail "$top_flops flops in the top and $tile_flops in each tile"
}
if {$tile_flops == 0 || $total == 0} {
    fail "no scan flops found ($detail)"
}
puts "scan flops: $detail, $total in all"

# Build
# At the top the tile is built once as a block of its own and placed sixteen
# times. Flattened, the build took about 29 minutes against 6.
set hierarchy {}
if {$level eq "abelia_sc"} {
    set config [open [file join $work hierarchy.vlt] w]
    puts $config "`verilator_config"
    puts $config "hier_block -module \"road_tile\""
    close $config
    set hierarchy [list --hierarchical [file join $work hierarchy.vlt]]
}
set longest [tcl::mathfunc::max {*}$lengths]
set cycles [expr {2 * $longest + 512}]
set build [list verilator --binary --timing -j $threads --Mdir [file join $work obj] \
    --top-module scan_shift_tb -GCHAINS=$chains -GCYCLES=$cycles +define+SCAN_TOP=$level \
    -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -Wno-SPECIFYIGN \
    --x-assign unique --x-initial unique \
    {*}$hierarchy [file join $root tests scan_shift_tb.sv] [file join $work cells.v] {*}$sources]
set started [clock seconds]
file delete -force [file join $work obj]
if {[catch {exec {*}$build > [file join $work build.log] 2>@1} message]} {
    fail "build failed, see [file join $work build.log]"
}
puts "built in [expr {[clock seconds] - $started}] s"

# Run
# Every flop starts from a random value, so nothing but the shifted pattern
# can line up with what went in.
set started [clock seconds]
if {[catch {exec [file join $work obj Vscan_shift_tb] +verilator+rand+reset+2 +verilator+seed+7 \
        > [file join $work run.log] 2>@1} message]} {
    fail "simulation failed, see [file join $work run.log]"
}
puts "ran $cycles cycles in [expr {[clock seconds] - $started}] s"
set output [read [open [file join $work run.log]]]
if {[string first "SHIFT DONE" $output] < 0} {
    fail "simulation ended early, see [file join $work run.log]"
}

# Judge every chain
set failures 0
set measured_total 0
puts [format "%5s %8s %8s %8s  %s" chain planned measured inverted verdict]
for {set chain 0} {$chain < $chains} {incr chain} {
    set plan [lindex $lengths $chain]
    if {[regexp -line "^chain $chain length (\\d+) inverted (\\d)\$" $output -> length inverted]} {
        incr measured_total $length
        set parity [expr {$length % 2}]
        if {$length != $plan} {
            set verdict "FAIL length"
        } elseif {$inverted != $parity} {
            set verdict "FAIL polarity"
        } else {
            set verdict PASS
        }
    } elseif {[regexp -line "^chain $chain no shift\$" $output]} {
        set length -
        set inverted -
        set verdict "FAIL scan_in pattern never reaches scan_out"
    } else {
        set length ?
        set inverted ?
        set verdict "FAIL no result"
    }
    if {$verdict ne "PASS"} {
        incr failures
    }
    puts [format "%5d %8d %8s %8s  %s" $chain $plan $length $inverted $verdict]
}
if {$measured_total != $total} {
    puts "FAIL chains hold $measured_total flops of $total"
    incr failures
}

if {$failures > 0} {
    puts "SCAN SHIFT FAIL ($level, $failures failures)"
    exit 1
}
puts "SCAN SHIFT PASS ($level, $chains chains, $total flops)"
