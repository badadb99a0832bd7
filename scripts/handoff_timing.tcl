# Worst setup and hold of the top under one hand-off SDC, against sign-off's figures or the grade's
#
# Usage: HANDOFF_MODE=func|shift HANDOFF_CORNER=SS|TT|FF [HANDOFF_SDC=FILE] [HANDOFF_GRADE_LOG=LOG] sta -no_splash -exit scripts/handoff_timing.tcl

package require json

set tolerance 2.0
set grade_tolerance 0.001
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
        puts "HANDOFF TIMING FAIL ($failures items)"
        exit 1
    }
    puts "HANDOFF TIMING PASS"
    exit 0
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Mode and corner
set mode [setting HANDOFF_MODE ""]
set corner [setting HANDOFF_CORNER ""]
if {$mode ni {func shift} || $corner ni {SS TT FF}} {
    verdict arguments 0 "HANDOFF_MODE must be func or shift and HANDOFF_CORNER SS, TT or FF, not '$mode' and '$corner'"
    finish
}

# Inputs
set sdc [setting HANDOFF_SDC [file join [setting HANDOFF_DIR build/handoff] abelia_sc_$mode.sdc]]
set netlist [setting TOP_NETLIST build/handoff/abelia_sc.v]
set spef [setting TOP_SPEF_$corner build/signoff/abelia_sc/parasitics/$corner.spef]
set tile_views [setting TILE_VIEWS build/road_tile/views]
set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set report [setting SIGNOFF_REPORT build/signoff/abelia_sc/report.json]
set grade_log [setting HANDOFF_GRADE_LOG ""]
set kit_libs $platform/lib/NLDM

# The kit's own libraries, as an integrator has them. Sign-off reads a copy
# of the SEQ libraries whose clock gates keep their rising edge in shift mode.
set libs {}
foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        lappend libs $kit_libs/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
}
lappend libs [setting SRAM_LIB $kit_libs/fakeregfile_64x64.lib]
lappend libs $tile_views/road_tile_[dict get {SS slow TT typical FF fast} $corner].lib

puts "mode $mode, corner $corner"
puts "constraints: $sdc"
puts "design: $netlist, $spef"
set reference $report
if {$grade_log ne ""} {
    set reference $grade_log
}
foreach path [concat [list $sdc $netlist $spef $reference] $libs] {
    if {![file readable $path]} {
        verdict input 0 "cannot read $path"
        finish
    }
}

# Sign-off's figures
if {$grade_log eq ""} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {[catch { dict get [json::json2dict $text] figures } figures]} {
        verdict "sign-off figures" 0 "cannot read the figures of $report: $figures"
        finish
    }
    foreach check {setup hold} {
        set key ${check}_slack_${mode}_${corner}_ns
        if {![dict exists $figures $key]} {
            verdict "sign-off figures" 0 "$key not in $report"
            finish
        }
        set signoff($check) [expr {1000.0 * [dict get $figures $key]}]
    }
}

# The grade's figures
# With a grade log, the file is the grade's functional SDC at another period,
# and this run is judged against the run of the grade's file at the same
# corner: the same worst hold path and slack, and setup better by at least
# the difference of the periods. The period must be the one that the file's
# name gives (abelia_sc_func_888p8.sdc holds 888.8 ps).
proc constraint_lines {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set lines {}
    set periods {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[regexp {^create_clock .*-period (\S+)} $line -> period]} {
            lappend periods $period
            regsub -- {-period \S+} $line {-period PERIOD} line
        }
        lappend lines $line
    }
    list $lines $periods
}

if {$grade_log ne ""} {
    set channel [open $grade_log]
    set text [read $channel]
    close $channel
    set grade {setup {} hold {}}
    foreach line [split $text \n] {
        if {[regexp {^mode (\S+), corner (\S+)$} $line -> grade_mode grade_corner]} {
            dict set grade run "$grade_mode $grade_corner"
        } elseif {[regexp {^constraints: (.*)$} $line -> path]} {
            dict set grade sdc $path
        } elseif {[regexp {^design: (.*)$} $line -> design]} {
            dict set grade design $design
        } elseif {[regexp {^PASS clocks: } $line]} {
            dict set grade clocked 1
        } elseif {[regexp {^(setup|hold) +([-+][0-9.]+) ps  (\S+) to (\S+)$} $line -> check slack start end]} {
            dict lappend grade $check [list $slack $start $end]
        }
    }
    set problems {}
    if {$mode ne "func"} {
        lappend problems "a grade is compared in functional mode only, not $mode"
    }
    if {![dict exists $grade run] || [dict get $grade run] ne "func $corner"} {
        lappend problems "the log is not of a functional run at $corner"
    }
    if {![dict exists $grade design] || [dict get $grade design] ne "$netlist, $spef"} {
        lappend problems "the log times another design than $netlist, $spef"
    }
    if {![dict exists $grade clocked]} {
        lappend problems "the log does not show every register clocked"
    }
    foreach check {setup hold} {
        if {[llength [dict get $grade $check]] != 1} {
            lappend problems "the log has [llength [dict get $grade $check]] worst $check lines, not one"
        }
    }
    if {![dict exists $grade sdc] || ![file readable [dict get $grade sdc]]} {
        lappend problems "the grade's SDC cannot be read"
    }
    if {[llength $problems]} {
        verdict "grade run" 0 "$grade_log: [join $problems {; }]"
        finish
    }
    set grade_sdc [dict get $grade sdc]
    verdict "grade run" 1 "$grade_log, with every register clocked under $grade_sdc"

    lassign [constraint_lines $grade_sdc] grade_lines grade_periods
    lassign [constraint_lines $sdc] lines periods
    set differences {}
    foreach grade_line $grade_lines line $lines {
        if {$line ne $grade_line} {
            lappend differences "'$line' where the grade has '$grade_line'"
        }
    }
    if {[llength $periods] != 1 || [llength $grade_periods] != 1} {
        lappend differences "[llength $periods] clocks where the grade has [llength $grade_periods], not one each"
    }
    verdict "same constraints" [expr {![llength $differences]}] \
        [expr {[llength $differences] ? "[llength $differences] of [llength $lines] lines differ, first [lindex $differences 0]" : "every line but the clock period is the grade's"}]
    if {[llength $differences]} {
        finish
    }

    set period [lindex $periods 0]
    set grade_period [lindex $grade_periods 0]
    if {![regexp {_(\d+)p(\d+)\.sdc$} $sdc -> whole fraction]} {
        verdict period 0 "the name of $sdc gives no period"
        finish
    }
    set named "$whole.$fraction"
    verdict period [expr {$period == $named}] "$period ps in the file, $named ps in its name, $grade_period ps in the grade's"
    if {$period != $named} {
        finish
    }
    set gain [expr {$period - $grade_period}]
    foreach check {setup hold} {
        set grade_worst($check) [lindex [dict get $grade $check] 0]
    }
}

# Self-contained constraints
# The file must stand alone in any reader, so it may not source a file, read
# the environment or call sign-off's arrival procedures.
set channel [open $sdc]
set text [read $channel]
close $channel
set line_number 0
set outside {}
foreach line [split $text \n] {
    incr line_number
    if {[regexp {^\s*source\s|env\(|at_mean_arrival|mean_clock_arrival|clock_arrival::} $line]} {
        lappend outside $line_number
    }
}
verdict "self-contained" [expr {![llength $outside]}] \
    [expr {[llength $outside] ? "the file reaches outside itself at line [join $outside {, }]" : "no source, environment or sign-off procedure"}]

# Design
foreach lib $libs {
    read_liberty $lib
}
read_verilog $netlist
link_design abelia_sc
read_spef $spef

# Constraints of the corner
set abelia_sc_corner $corner
if {[catch { read_sdc $sdc } message]} {
    verdict constraints 0 "read_sdc stopped: $message"
    finish
}

# Unannotated nets
# Drivers whose net reaches nothing (unused SRAM and input bits, the last
# tile's chain outputs) have no wires. Every other driver must be annotated.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    set loaded {}
    foreach name [lrange [split $annotation \n] 1 end] {
        set name [string trim $name]
        if {$name eq "" || [string match Found* $name]} continue
        if {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet $name]
        } elseif {[llength [get_pins -quiet $name]]} {
            set net [get_nets -quiet -of_objects [get_pins $name]]
        } else {
            lappend loaded "$name (not found)"
            continue
        }
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            lappend loaded $name
        }
    }
    if {[llength $loaded]} {
        verdict parasitics 0 "[llength $loaded] drivers with loads have no parasitics: [lrange $loaded 0 4]"
    } else {
        verdict parasitics 1 "every driver with a load is annotated ($unannotated without loads are not)"
    }
} else {
    verdict parasitics 0 "annotation report not understood"
}

# Registers without a rising clock
# The kit's clock gate passes no rising edge in this timer once its test
# enable is held high, so an SDC that holds scan_en high leaves the gated
# registers untimed.
set registers [all_registers -clock_pins]
set unclocked 0
sta::worst_slack_cmd max
foreach pin $registers {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    set clocked 0
    while {[$paths has_next]} {
        if {[regexp {\(clock prop\)} [[$paths next] tag]]} {
            set clocked 1
        }
    }
    $paths finish
    if {!$clocked} {
        incr unclocked
    }
}
if {![llength $registers]} {
    verdict clocks 0 "no register clock pins found"
} elseif {$unclocked} {
    verdict clocks 0 "$unclocked of [llength $registers] register clock pins get no rising clock edge, so their paths are not timed"
} else {
    verdict clocks 1 "every one of [llength $registers] register clock pins gets a rising clock edge"
}

# Worst setup and hold
# Sign-off holds scan_en by case analysis in both modes, so no path from
# scan_en counts in its figures. The hand-off shift SDC leaves scan_en free,
# so the comparison leaves those paths out, and they are judged on their own
# against the port's budget. The worst path over every start must be one of
# the two, or some start is neither a register nor an input.
proc worst {delay args} {
    set found {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set slack [sta::time_sta_ui [$path slack]]
        if {![llength $found] || $slack < [lindex $found 0]} {
            set found [list $slack [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    return $found
}

set scan_enable [get_ports -quiet scan_en]
if {![llength $scan_enable]} {
    verdict "scan_en" 0 "no port scan_en in $netlist"
    finish
}
set starts $registers
foreach port [all_inputs] {
    if {[get_full_name $port] ne "scan_en"} {
        lappend starts $port
    }
}

foreach {check delay} {setup max hold min} {
    set overall [worst $delay]
    set found [worst $delay -from $starts]
    set enable [worst $delay -from $scan_enable]

    if {![llength $found]} {
        verdict "$check $mode $corner" 0 "no timed path"
        continue
    }
    lassign $found slack start end
    puts [format "%-5s %+9.3f ps  %s to %s" $check $slack $start $end]
    if {$grade_log eq ""} {
        set difference [expr {$slack - $signoff($check)}]
        verdict "$check $mode $corner" [expr {abs($difference) <= $tolerance}] \
            [format "hand-off %+.3f ps, sign-off %+.3f ps, difference %+.3f ps (%.0f ps allowed)" \
                $slack $signoff($check) $difference $tolerance]
    } elseif {$check eq "hold"} {
        lassign $grade_worst(hold) grade_slack grade_start grade_end
        set difference [expr {$slack - $grade_slack}]
        set same [expr {$start eq $grade_start && $end eq $grade_end}]
        verdict "hold $mode $corner at $period ps" [expr {$same && abs($difference) <= $grade_tolerance}] \
            [format "%+.3f ps, grade %+.3f ps at %s ps, difference %+.3f ps (%s ps allowed), %s" \
                $slack $grade_slack $grade_period $difference $grade_tolerance \
                [expr {$same ? "same path" : "the grade's path is $grade_start to $grade_end"}]]
    } else {
        set grade_slack [lindex $grade_worst(setup) 0]
        set least [expr {$grade_slack + $gain}]
        verdict "setup $mode $corner at $period ps" [expr {$slack >= $least - $grade_tolerance}] \
            [format "%+.3f ps, grade %+.3f ps at %s ps, so at least %+.3f ps" \
                $slack $grade_slack $grade_period $least]
    }

    set least [lindex $found 0]
    if {[llength $enable]} {
        lassign $enable slack start end
        puts [format "%-5s %+9.3f ps  %s to %s" $check $slack $start $end]
        verdict "scan_en $check $mode $corner" [expr {$slack >= 0}] \
            [format "%+.3f ps against the port's budget, which sign-off does not time" $slack]
        set least [expr {min($least, $slack)}]
    } else {
        puts "$check: no timed path from scan_en, which this SDC holds constant"
    }
    verdict "$check start points" [expr {abs([lindex $overall 0] - $least) < 0.001}] \
        [format "worst over every start %+.3f ps, over registers and inputs %+.3f ps" [lindex $overall 0] $least]
}
finish
