# The tile's mean clock insertion at each corner against the figures that the top's constraints state
#
# Usage: sta -no_splash -exit scripts/tile_insertion.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set script [file normalize [info script]]
set corners {SS TT FF}
set roles {SS slow TT typical FF fast}
set tolerance 1.0

set exports [setting TILE_SIGNOFF build/signoff/road_tile]
set netlist [setting TILE_NETLIST $exports/layout/final.v]
set top_sdc [setting TOP_SDC constraints/abelia_sc.sdc]
set tile_sdc [setting TILE_SDC constraints/road_tile.sdc]
set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
foreach corner $corners {
    set spef($corner) [setting TILE_SPEF_$corner $exports/parasitics/$corner.spef]
}

# One corner
# Each corner runs in a session of its own, as in sign-off, because with
# several corners loaded the timer links every cell to the first corner's
# library.
proc stop {message} {
    puts "TILE INSERTION FAIL: $message"
    exit 1
}

proc measure {corner} {
    global netlist tile_sdc platform spef roles
    if {$corner ni [dict keys $roles]} {
        stop "INSERTION_CORNER must be SS, TT or FF, not '$corner'"
    }
    set role [dict get $roles $corner]
    set libs {}
    foreach vt {LVT RVT SLVT} {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            lappend libs $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
        }
    }
    foreach path [concat [list $netlist $spef($corner) $tile_sdc] $libs] {
        if {![file readable $path]} {
            stop "cannot read $path"
        }
    }

    # Design
    define_corners $role
    foreach lib $libs {
        if {[catch { read_liberty -corner $role $lib } message]} {
            stop "read_liberty $lib: $message"
        }
    }
    if {[catch { read_verilog $netlist } message]} {
        stop "read_verilog $netlist: $message"
    }
    if {[catch { link_design road_tile } message] || [sta::top_instance] eq "NULL"} {
        stop "link_design road_tile: $message"
    }
    if {[catch { read_spef -corner $role $spef($corner) } message]} {
        stop "read_spef $spef($corner): $message"
    }

    # Constraints after the clock tree
    # The driving cell on the clock port is part of the insertion, so a
    # setting left over from writing the views must not remove it.
    unset -nocomplain ::env(NO_DRIVING_CELL)
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) func
    set ::env(SIGNOFF_ROLE) $role
    if {[catch { read_sdc $tile_sdc } message]} {
        stop "read_sdc $tile_sdc: $message"
    }
    set_propagated_clock [all_clocks]

    # Parasitics
    # Only a tie cell or a driver without loads may lack wires. Any other
    # miss means that the file belongs to another layout.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set drivers {}
    set counted 0
    foreach line [split $annotation \n] {
        if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
            incr counted $count
        } elseif {[regexp {^ (\S+)$} $line -> name]} {
            lappend drivers $name
        }
    }
    if {[llength $drivers] != $counted} {
        stop "annotation report not understood"
    }
    set missing {}
    foreach name $drivers {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            lappend missing "$name (not found)"
            continue
        }
        if {[$pin is_top_level_port]} {
            set net [[$pin term] net]
        } else {
            set net [$pin net]
        }
        if {$net eq "NULL" || [llength [sta::net_load_pins [$net highest_connected_net]]] == 0} {
            continue
        }
        if {![$pin is_top_level_port] && [string match TIE* [get_property [$pin instance] ref_name]]} {
            continue
        }
        lappend missing $name
    }
    if {[llength $missing]} {
        stop "[llength $missing] loaded drivers without parasitics in $spef($corner) ([join [lrange $missing 0 4] {, }])"
    }

    # Mean arrival over the flops
    # Each flop counts midway between its early and late rising arrival, as
    # the port budgets take it. Clock gates hold a latch and are left out.
    sta::worst_slack_cmd max
    set pins [all_registers -edge_triggered -clock_pins]
    if {[llength $pins] == 0} {
        stop "no flops found in $netlist"
    }
    set total 0.0
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            stop "no clock arrival at [get_full_name $pin]"
        }
        set total [expr {$total + ($early + $late) / 2.0}]
    }
    puts [format "insertion %s %.3f %d" $corner [expr {$total / [llength $pins]}] [llength $pins]]
}

# Child session
if {[setting INSERTION_CORNER ""] ne ""} {
    measure $::env(INSERTION_CORNER)
    exit 0
}

# Verdicts
set failures 0
proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc finish {} {
    global failures
    if {$failures > 0} {
        puts "TILE INSERTION FAIL ($failures items)"
        exit 1
    }
    puts "TILE INSERTION PASS"
    exit 0
}

# Stated figures
puts "constraints: $top_sdc"
puts "netlist: $netlist"
puts "parasitics: [join [lmap corner $corners { set spef($corner) }] {, }]"
if {![file readable $top_sdc]} {
    verdict constraints 0 "cannot read $top_sdc"
    finish
}
set channel [open $top_sdc]
set lines [lsearch -all -inline -regexp [split [read $channel] \n] {^\s*set\s+tile_insertion\s}]
close $channel
if {[llength $lines] != 1} {
    verdict constraints 0 "expected one line that sets tile_insertion, found [llength $lines]"
    finish
}
if {![regexp {^\s*set\s+tile_insertion\s+\[dict\s+create\s+([^\]]*)\]\s*$} [lindex $lines 0] -> pairs]} {
    verdict constraints 0 "cannot read '[string trim [lindex $lines 0]]'"
    finish
}
set stated {}
if {[catch { dict size $pairs }]} {
    verdict constraints 0 "cannot read the dict in '[string trim [lindex $lines 0]]'"
    finish
}
foreach corner $corners {
    set role [dict get $roles $corner]
    if {![dict exists $pairs $role] || ![string is double -strict [dict get $pairs $role]]} {
        verdict constraints 0 "no figure for $role in '[string trim [lindex $lines 0]]'"
        finish
    }
    dict set stated $corner [dict get $pairs $role]
}

# Measured figures
foreach corner $corners {
    set role [dict get $roles $corner]
    set ::env(INSERTION_CORNER) $corner
    set failed [catch { exec sta -threads 1 -no_splash -exit $script 2>@1 } text]
    if {$failed || ![regexp -line "^insertion $corner (\\S+) (\\d+)$" $text -> measured flops]} {
        set reason [lsearch -all -inline -regexp [split $text \n] {FAIL|Error}]
        if {![llength $reason]} {
            set reason [lrange [split [string trimright $text] \n] end-2 end]
        }
        verdict "$corner ($role)" 0 "no measurement, [join $reason {; }]"
        continue
    }
    set difference [expr {$measured - [dict get $stated $corner]}]
    verdict "$corner ($role)" [expr {abs($difference) <= $tolerance}] [format \
        "measured %.3f ps over %d flops, stated %s ps, difference %+.3f ps (%.1f ps allowed)" \
        $measured $flops [dict get $stated $corner] $difference $tolerance]
}
finish
