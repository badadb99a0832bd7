# Hand-off SDC of the top for each mode, with the clock arrivals that its budgets count from written out per corner
#
# Usage: HANDOFF_DIR=DIR [HANDOFF_MODE=func|shift] sta -no_splash -exit scripts/handoff_sdc.tcl
#        tclsh scripts/handoff_sdc.tcl [DIR]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set script [file normalize [info script]]
set step [setting HANDOFF_STEP ""]
set corners {SS TT FF}
set roles {SS slow TT typical FF fast}

set netlist [setting TOP_NETLIST build/handoff/abelia_sc.v]
set project_sdc [setting TOP_SDC constraints/abelia_sc.sdc]
set tile_views [setting TILE_VIEWS build/road_tile/views]
set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set sram_lib [setting SRAM_LIB $platform/lib/NLDM/fakeregfile_64x64.lib]
set sram_lef [setting SRAM_LEF $platform/lef/fakeregfile_64x64.lef]
foreach corner $corners {
    set spef($corner) [setting TOP_SPEF_$corner build/signoff/abelia_sc/parasitics/$corner.spef]
}

# Written reasons
# Every exception, case analysis and derate on a cell must have one here,
# keyed by its line in the hand-off SDC, or the script stops.
set reasons {
    {set_case_analysis 0 [get_ports {scan_en}]}
    {scan_en is held low in functional mode, so that only the functional paths are timed.}
    {set_false_path -setup -to [get_ports {scan_out[*]}]}
    {The chain outputs carry nothing that the function reads, so outside shift mode their setup is left out. Their hold is kept.}
    {set_timing_derate -cell_delay -early 0.9 [get_lib_cells {*/fakeregfile_64x64}]}
    {The strip SRAM has a typical view only, so it gets twice the derate.}
    {set_timing_derate -cell_delay -late 1.1 [get_lib_cells {*/fakeregfile_64x64}]}
    {The strip SRAM has a typical view only, so it gets twice the derate.}
}
lappend reasons {set_false_path -setup -from [get_ports {scan_in[*]}]} \
    {A scan flop takes its scan input only while scan_en is high, and scan_en is held low outside shift mode, so the paths from the scan inputs keep their hold but not their setup.}

# The chain inputs that the top drives into the tiles carry the tile's chain
# budget as delays on the tile pins, one line for each bound and tile.
set chain_budget_reason {The chain inputs that the top drives into the tiles (tile 0's satellite inputs, the even tiles' scan inputs) carry the tile's chain budget, from its chain-input minimum to half the period after the tile's mean clock arrival, in place of the tile model's checks. They count from the receiving tile's clock pin, and the budget at each corner takes in the tile's mean insertion behind that pin.}
proc chain_budget {line} {
    if {![regexp {^set_output_delay -clock \S+ -(min|max) .* \[get_pins \{([^\}]*)\}\]$} $line -> side names]} {
        return 0
    }
    foreach name $names {
        if {![regexp {^u_tile_\d+/(sat_in_\w+(\[\d+\])?|scan_in\[\d+\])$} $name]} {
            return 0
        }
    }
    return 1
}

# Lines left out
# Each line named here for a mode is left out of that mode's hand-off SDC,
# and its note goes into the file in its place. A line that the project's
# SDC no longer holds stops the script, since the note would then be wrong.
set left_out {
    shift {set_case_analysis 1 [get_ports {scan_en}]} {
        scan_en is left free here, although the block's sign-off holds it at 1.
        With the kit's stock clock gate (ICGx*), OpenSTA passes no clock through
        a gate whose test enable is held at 1, which would leave the registers
        behind the gates untimed. Left free, scan_en is timed against the input
        budget below, and both inputs of every scan flop are timed at the shift
        clock.
    }
}

proc fail {message} {
    puts "FAIL $message"
    puts "HANDOFF SDC FAIL"
    exit 1
}

# Design of one corner
# openroad links the netlist against the LEF views, which mark the tile and
# the SRAM as blocks.
proc load_design {corner} {
    global platform tile_views roles sram_lib sram_lef netlist
    set kit_libs $platform/lib/NLDM
    set name [dict get $roles $corner]
    set libs {}
    foreach vt {LVT RVT SLVT} {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            lappend libs $kit_libs/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
        }
    }
    lappend libs $sram_lib $tile_views/road_tile_$name.lib
    set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
    foreach vt {R L SL} {
        lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    lappend lefs $sram_lef $tile_views/road_tile.lef
    foreach path [concat $libs $lefs [list $netlist]] {
        if {![file readable $path]} {
            fail "cannot read $path"
        }
    }

    foreach lef $lefs {
        read_lef $lef
    }
    foreach lib $libs {
        read_liberty $lib
    }
    read_verilog $netlist
    link_design abelia_sc
}

# Constraints as the timer holds them
# write_sdc gives every value after the project's SDC has run, in ps and fF,
# and a safe interpreter reads it back into a list of commands. A command
# that the hand-off does not know stops the script.
set known {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_timing_derate
    set_input_delay set_output_delay set_load set_driving_cell set_false_path set_multicycle_path
    set_max_delay set_min_delay}

proc object_names {kind names} {
    lmap name $names { list $kind $name }
}

proc record {command args} {
    lappend ::held [list $command {*}$args]
    return
}

proc write_held {file} {
    set_cmd_units -time ps -capacitance fF
    write_sdc -no_timestamp -digits 6 $file
}

proc read_held {file} {
    global known
    set ::held {}
    set reader [interp create -safe]
    foreach {command kind} {get_ports port get_pins pin get_clocks clock get_lib_cells lib_cell get_cells cell get_nets net} {
        $reader alias $command object_names $kind
    }
    $reader eval { proc current_design {args} {} }
    foreach command $known {
        $reader alias $command record $command
    }
    if {[catch { $reader invokehidden source $file } message]} {
        fail "cannot carry over a line of $file: $message"
    }
    interp delete $reader
    return $::held
}

proc held_constraints {file} {
    write_held $file
    read_held $file
}

# Splits the words of one command into its flags, flag values and the rest.
# Objects come as {kind name} pairs, and a [list ...] of them is flattened.
proc parse {words booleans} {
    set flags {}
    set values {}
    set rest {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {[string match -* $word] && ![string is double -strict $word]} {
            if {$word in $booleans} {
                lappend flags $word
            } else {
                incr index
                dict lappend values $word [lindex $words $index]
            }
        } else {
            lappend rest $word
        }
    }
    list $flags $values $rest
}

proc objects {argument} {
    set found {}
    foreach item $argument {
        if {[llength $item] == 2 && [lindex $item 0] in {port pin clock lib_cell cell net}} {
            lappend found $item
        } else {
            lappend found {*}[objects $item]
        }
    }
    return $found
}

proc number {value} {
    set text [format %.4f $value]
    set text [string trimright [string trimright $text 0] .]
    expr {$text eq "-0" ? "0" : $text}
}

# A set of ports in the shortest words: all_inputs or all_outputs where it is
# exactly those, and whole buses as NAME[*].
proc port_text {names} {
    global port_sets bus_width
    set names [lsort -unique $names]
    foreach {text members} $port_sets {
        if {$names eq $members} {
            return $text
        }
    }
    set words {}
    set bits {}
    foreach name $names {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> bus index]} {
            dict lappend bits $bus $index
        } else {
            lappend words $name
        }
    }
    dict for {bus indices} $bits {
        if {[llength $indices] == [dict get $bus_width $bus]} {
            lappend words "$bus\[*\]"
        } else {
            foreach index $indices {
                lappend words "$bus\[$index\]"
            }
        }
    }
    return "\[get_ports {[join [lsort $words]]}\]"
}

proc object_text {items} {
    set by_kind {}
    foreach item $items {
        dict lappend by_kind [lindex $item 0] [lindex $item 1]
    }
    set parts {}
    dict for {kind names} $by_kind {
        switch -- $kind {
            port {
                lappend parts [port_text $names]
            }
            lib_cell {
                set cells [lmap name $names { string cat */ [lindex [split $name /] end] }]
                lappend parts "\[get_lib_cells {[join [lsort -unique $cells]]}\]"
            }
            default {
                lappend parts "\[get_${kind}s {[join [lsort -unique $names]]}\]"
            }
        }
    }
    if {[llength $parts] == 1} {
        return [lindex $parts 0]
    }
    return "\[list [join $parts]\]"
}

# Measurement at one corner
# The project's SDC runs in functional mode with the tree built, as in
# sign-off, with the role of the corner. Its port delays name one register
# clock pin, and the chain budgets on tile pins the clock pin of their own
# tile. The early and late rising arrival at each of these pins are the
# figures of this corner. Functional mode serves both modes, since the tree
# is the same, and in shift mode the timer passes no rising edge through a
# clock gate whose test enable the kit's library sees held high, which would
# leave the gated registers out of the mean.
proc instance_of {name} {
    if {![regexp {^(.+)/[^/]+$} $name -> instance]} {
        return ""
    }
    return $instance
}

proc pin_arrival {name clock corner} {
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1} {
        fail "reference pin $name not found"
    }
    set vertex [lindex [[lindex $pins 0] vertices] 0]
    foreach side {min max} {
        set times {}
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> found] && $found eq $clock} {
                lappend times [sta::time_sta_ui [$path arrival]]
            }
        }
        $paths finish
        if {![llength $times]} {
            fail "no propagated rising edge of $clock at $name at $corner"
        }
        set arrival($side) [tcl::mathfunc::$side {*}$times]
    }
    list $arrival(min) $arrival(max)
}

proc measure {corner} {
    global project_sdc spef
    if {![file readable $spef($corner)]} {
        fail "cannot read $spef($corner)"
    }
    load_design $corner
    read_spef $spef($corner)
    set ::clock_tree_built 1
    read_sdc $project_sdc
    set_propagated_clock [all_clocks]

    set references {}
    set tiles {}
    foreach constraint [held_constraints [setting HANDOFF_SCRATCH held.sdc]] {
        set command [lindex $constraint 0]
        if {$command ni {set_input_delay set_output_delay}} continue
        lassign [parse [lrange $constraint 1 end] {-min -max -add_delay}] flags values rest
        if {![dict exists $values -reference_pin]} continue
        set pin [lindex [objects [dict get $values -reference_pin]] 0 1]
        set clock [lindex [objects [dict get $values -clock]] 0 1]
        set items [objects [lindex $rest 1]]
        if {[lindex $items 0 0] eq "port"} {
            dict set references [list $pin $clock] 1
            continue
        }
        set instance [instance_of $pin]
        foreach item $items {
            if {[lindex $item 0] ne "pin" || [instance_of [lindex $item 1]] ne $instance} {
                fail "the delay on [lindex $item 1] at $corner counts from $pin, not from a pin of its own instance"
            }
        }
        dict set tiles $instance [list $pin $clock]
    }
    if {[dict size $references] != 1} {
        fail "the port delays at $corner name [dict size $references] reference pins and clocks, not one"
    }
    lassign [lindex [dict keys $references] 0] name clock

    sta::worst_slack_cmd max
    lassign [pin_arrival $name $clock $corner] early late
    set tile_arrivals {}
    dict for {instance reference} $tiles {
        lassign $reference pin tile_clock
        lassign [pin_arrival $pin $tile_clock $corner] tile_early tile_late
        dict set tile_arrivals $instance [dict create pin $pin early $tile_early late $tile_late]
    }
    set mean [mean_clock_arrival $clock]
    puts [list arrival $corner [dict create pin $name early $early late $late mean $mean tiles $tile_arrivals]]
}

# Held constraints of one mode at one corner
# The chain budgets on tile pins change with the corner's role, so the
# project's SDC is read once for each corner in each mode.
proc keep_constraints {corner} {
    global project_sdc
    load_design $corner
    set ::clock_tree_built 1
    read_sdc $project_sdc
    set_propagated_clock [all_clocks]
    write_held $::env(HANDOFF_SCRATCH)
}

# Chain budgets of one mode
# The budget on every tile pin at each corner, from that corner's held
# constraints. One value for each bound and corner is written out, so the
# budgets of all tiles must agree.
proc chain_budgets {mode held_files} {
    global corners
    set budgets {}
    foreach corner $corners {
        set found {-min {} -max {}}
        foreach constraint [read_held [dict get $held_files $corner]] {
            if {[lindex $constraint 0] ne "set_output_delay"} continue
            lassign [parse [lrange $constraint 1 end] {-min -max -add_delay}] flags values rest
            lassign $rest value items
            if {![dict exists $values -reference_pin] || [lindex [objects $items] 0 0] ne "pin"} continue
            foreach side [lsearch -all -inline -regexp $flags {^-(min|max)$}] {
                dict set found $side [lsort -unique [concat [dict get $found $side] [number [format %.3f $value]]]]
            }
        }
        dict for {side numbers} $found {
            if {![llength $numbers]} continue
            if {[llength $numbers] > 1} {
                fail "$mode: the chain budgets on tile pins at $corner take [llength $numbers] values for $side ([join $numbers {, }]), not one"
            }
            dict set budgets $corner $side [lindex $numbers 0]
        }
    }
    return $budgets
}

# Hand-off SDC of one mode
# The project's SDC runs once more, in the mode asked for. Port delays that
# count from the mean arrival have a reference pin there, and they get the
# measured arrival of the corner that the reader picks. The chain budgets on
# tile pins count from the tile's clock pin, and they get its arrival and the
# budget of that corner. A period, where one is given, replaces the clock's
# and changes nothing else.
proc write_handoff {mode arrivals file period held_files} {
    global project_sdc reasons port_sets bus_width corners
    set budgets [chain_budgets $mode $held_files]
    load_design SS
    set ::clock_tree_built 1
    read_sdc $project_sdc
    set_propagated_clock [all_clocks]

    set port_sets {}
    foreach {text ports} [list {[all_inputs]} [all_inputs] {[all_inputs -no_clocks]} [all_inputs -no_clocks] {[all_outputs]} [all_outputs]] {
        lappend port_sets $text [lsort -unique [lmap port $ports { get_full_name $port }]]
    }
    set bus_width {}
    foreach port [get_ports *] {
        if {[regexp {^(.*)\[\d+\]$} [get_full_name $port] -> bus]} {
            dict incr bus_width $bus
        }
    }

    set sections {clock {} case {} derate {} environment {} budget {} exception {}}
    set notes {}
    set delays {}
    foreach constraint [held_constraints $::env(HANDOFF_SCRATCH)] {
        set words [lrange $constraint 1 end]
        switch -- [lindex $constraint 0] {
            create_clock {
                lassign [parse $words {-add}] flags values rest
                set clock_period [dict get $values -period]
                if {$period ne ""} {
                    if {[dict exists $values -waveform]} {
                        fail "$mode: the clock has a waveform, which the hand-off cannot move to $period ps"
                    }
                    set clock_period $period
                }
                set line "create_clock -name [dict get $values -name] -period [number $clock_period]"
                if {[dict exists $values -waveform]} {
                    append line " -waveform [list [lmap edge [lindex [dict get $values -waveform] 0] { number $edge }]]"
                }
                dict lappend sections clock "$line [object_text [objects $rest]]"
            }
            set_clock_uncertainty {
                lassign [parse $words {}] flags values rest
                dict for {side value} $values {
                    dict lappend sections clock "set_clock_uncertainty $side [number [lindex $value 0]] \[get_clocks {[join $rest]}\]"
                }
            }
            set_propagated_clock {
            }
            set_case_analysis {
                lassign $words value items
                dict lappend sections case "set_case_analysis $value [object_text [objects $items]]"
            }
            set_timing_derate {
                lassign [parse $words {-early -late -cell_delay -net_delay -cell_check -data -clock -rise -fall}] flags values rest
                set kinds [lmap flag $flags { if {$flag ni {-cell_delay -net_delay -cell_check}} continue; set flag }]
                set others [lmap flag $flags { if {$flag in {-cell_delay -net_delay -cell_check}} continue; set flag }]
                if {![llength $kinds]} {
                    set kinds {-cell_delay -net_delay}
                }
                lassign $rest value items
                foreach kind $kinds {
                    set line "set_timing_derate $kind [join $others] [number $value]"
                    if {[llength $items]} {
                        append line " [object_text [objects $items]]"
                    }
                    dict lappend sections derate $line
                }
            }
            set_load {
                lassign [parse $words {-pin_load -wire_load -min -max -subtract_pin_load}] flags values rest
                lassign $rest value items
                dict lappend delays [list set_load [concat $flags [number $value]]] {*}[objects $items]
            }
            set_driving_cell {
                lassign [parse $words {-min -max -rise -fall -dont_scale -no_design_rule}] flags values rest
                set options $flags
                dict for {flag value} $values {
                    if {[string match -input_transition* $flag] && [lindex $value 0] == 0} continue
                    lappend options $flag [lindex $value 0]
                }
                dict lappend delays [list set_driving_cell $options] {*}[objects $rest]
            }
            set_input_delay -
            set_output_delay {
                lassign [parse $words {-min -max -add_delay}] flags values rest
                set side [lsearch -inline -regexp $flags {^-(min|max)$}]
                if {$side eq "" || [dict size $values] > 2 || ![dict exists $values -clock]} {
                    fail "$mode: a port delay that the hand-off cannot write out: $constraint"
                }
                set clock [lindex [objects [dict get $values -clock]] 0 1]
                lassign $rest value items
                set items [objects $items]
                set reference ""
                if {[dict exists $values -reference_pin]} {
                    set reference register
                    if {[lindex $items 0 0] eq "pin"} {
                        set reference [instance_of [lindex [objects [dict get $values -reference_pin]] 0 1]]
                    }
                }
                dict lappend delays [list [lindex $constraint 0] [list $side $clock $reference [number $value]]] {*}$items
            }
            default {
                lassign [parse $words {-setup -hold -rise -fall -start -end}] flags values rest
                foreach flag [dict keys $values] {
                    if {$flag ni {-from -through -to}} {
                        fail "$mode: an exception that the hand-off cannot write out: $constraint"
                    }
                }
                set line [join [concat [lindex $constraint 0] $flags]]
                foreach flag {-from -through -to} {
                    if {[dict exists $values $flag]} {
                        foreach items [dict get $values $flag] {
                            append line " $flag [object_text [objects $items]]"
                        }
                    }
                }
                foreach value $rest {
                    append line " [number $value]"
                }
                dict lappend sections exception $line
            }
        }
    }

    # Lines left out
    foreach {name line note} $::left_out {
        if {$name ne $mode} continue
        set found 0
        dict for {section lines} $sections {
            set index [lsearch -exact $lines $line]
            if {$index >= 0} {
                dict set sections $section [lreplace $lines $index $index]
                dict lappend notes $section {*}[lmap text [split [string trim $note] \n] { string trim $text }]
                set found 1
            }
        }
        if {!$found} {
            fail "$mode: the project's SDC no longer holds '$line', which the hand-off leaves out with a note"
        }
    }

    # Driving cell, load and port budgets
    # Delays that count from a reference pin add its late arrival to the -max
    # budget and its early one to the -min budget, as the timer does with a
    # reference pin, so inputs add the arrival and outputs subtract it. On a
    # tile pin the budget itself is that of the corner.
    set tiles {}
    dict for {key ports} $delays {
        lassign $key command options
        set target [object_text $ports]
        if {$command in {set_load set_driving_cell}} {
            dict lappend sections environment "$command [join $options] $target"
            continue
        }
        lassign $options side clock reference value
        set edge [dict get {-min early -max late} $side]
        if {$reference eq "register"} {
            set sign +
            if {$command eq "set_output_delay"} {
                set sign -
            }
            set value "\[expr {$value $sign \$::abelia_sc_clock_$edge}\]"
        } elseif {$reference ne ""} {
            foreach corner $corners {
                if {![dict exists $arrivals $corner tiles $reference]} {
                    fail "$mode: no arrival at the clock pin of $reference at $corner"
                }
                if {![dict exists $budgets $corner $side]} {
                    fail "$mode: no $side chain budget on the pins of $reference at $corner"
                }
            }
            if {$command ne "set_output_delay"} {
                fail "$mode: an input delay on a pin of $reference, which the hand-off cannot write out"
            }
            lappend tiles $reference
            set value "\[expr {\$::abelia_sc_chain_input_[string range $side 1 end] - \$::abelia_sc_tile_clock_${edge}($reference)}\]"
        }
        dict lappend sections budget "$command -clock $clock $side $value $target"
    }

    # Written file
    set clock_period [number [get_property [lindex [all_clocks] 0] period]]
    set title [dict get {func "functional mode" shift "scan shift mode"} $mode]
    if {$period ne ""} {
        set grade_period $clock_period
        set clock_period [number $period]
        append title " at $clock_period ps"
    }
    set out [open $file w]
    puts $out "# Generated by scripts/handoff_sdc.tcl from $project_sdc and the signed-off layout; do not edit"
    puts $out "# Abelia-SC top, $title, times in ps and loads in fF"
    puts $out "#"
    if {$period ne ""} {
        puts $out "# Every line but the clock period is that of abelia_sc_$mode.sdc, the"
        puts $out "# $grade_period ps at which the layout was signed off."
        puts $out "#"
    }
    set tiles [lsort -unique $tiles]
    puts $out "# The port budgets count from the clock arrival at one register of the top,"
    puts $out "# the one nearest the mean arrival over the top's own registers in the"
    if {[llength $tiles]} {
        puts $out "# signed-off layout. The chain budgets on the tile pins that the top drives"
        puts $out "# count from the clock pin of the tile that receives them, and they take in"
        puts $out "# that tile's own insertion, so they change with the corner. These arrivals"
        puts $out "# and the chain budgets are written out below for each corner."
    } else {
        puts $out "# signed-off layout. That arrival is written out below for each corner."
    }
    puts $out "# Set abelia_sc_corner to [join [lrange $corners 0 end-1] {, }] or [lindex $corners end] before reading this file. It defaults to SS."
    puts $out ""
    puts $out "set_units -time ps -capacitance fF"
    puts $out "set_operating_conditions -analysis_type on_chip_variation"
    puts $out ""
    puts $out "# Corner"
    puts $out "if {!\[info exists ::abelia_sc_corner\]} {"
    puts $out "    set ::abelia_sc_corner SS"
    puts $out "}"

    set headings {
        clock Clock case "Case analysis" derate Derates environment "Drivers and loads"
        budget "Port budgets" exception Exceptions
    }
    foreach section {clock case derate environment budget exception} {
        set lines [dict get $sections $section]
        if {$section eq "environment"} {
            set lines [lsort $lines]
        }
        if {$section eq "clock"} {
            foreach clock [all_clocks] {
                lappend lines "set_propagated_clock \[get_clocks {[get_name $clock]}\]"
            }
        }
        if {$section eq "budget"} {
            puts $out ""
            puts $out "# Clock arrival at the reference register, ps"
            puts $out "# Early and late rising arrival at its clock pin with the derates, and"
            puts $out "# the mean over the top's registers that the register is nearest to."
            foreach corner $corners {
                set figures [dict get $arrivals $corner]
                puts $out [format "#   %s  %s  mean %.3f" $corner [dict get $figures pin] [dict get $figures mean]]
            }
            if {[llength $tiles]} {
                puts $out "# Chain budgets on tile pins, ps"
                puts $out "# Early and late rising arrival at the clock pin of each tile that the top"
                puts $out "# drives, and the bounds that the project's SDC sets on its chain inputs,"
                puts $out "# counted from that pin, when read with the corner's role ([join [lrange [dict values $::roles] 0 end-1] {, }] or [lindex [dict values $::roles] end])."
            }
            puts $out "switch -exact -- \$::abelia_sc_corner {"
            foreach corner $corners {
                set figures [dict get $arrivals $corner]
                puts $out "    $corner {"
                puts $out [format "        set ::abelia_sc_clock_early %.3f" [dict get $figures early]]
                puts $out [format "        set ::abelia_sc_clock_late %.3f" [dict get $figures late]]
                if {[llength $tiles]} {
                    foreach side {max min} {
                        puts $out "        set ::abelia_sc_chain_input_$side [dict get $budgets $corner -$side]"
                    }
                    foreach edge {early late} {
                        puts $out "        array set ::abelia_sc_tile_clock_$edge {"
                        foreach tile $tiles {
                            puts $out [format "            %s %.3f" $tile [dict get $figures tiles $tile $edge]]
                        }
                        puts $out "        }"
                    }
                }
                puts $out "    }"
            }
            puts $out "    default {"
            puts $out "        error \"abelia_sc_corner must be [join [lrange $corners 0 end-1] {, }] or [lindex $corners end], not \$::abelia_sc_corner\""
            puts $out "    }"
            puts $out "}"
        }
        set section_notes {}
        if {[dict exists $notes $section]} {
            set section_notes [dict get $notes $section]
        }
        if {![llength $lines] && ![llength $section_notes]} continue
        puts $out ""
        puts $out "# [dict get $headings $section]"
        foreach text $section_notes {
            puts $out "# $text"
        }
        set last ""
        foreach line $lines {
            if {$section in {case exception} || [regexp {\[get_(lib_cells|cells|pins|nets) } $line]} {
                if {![dict exists $reasons $line] && [chain_budget $line]} {
                    dict set reasons $line $::chain_budget_reason
                }
                if {![dict exists $reasons $line]} {
                    close $out
                    file delete $file
                    fail "$mode: no written reason for '$line'"
                }
                set reason [dict get $reasons $line]
                if {$reason ne $last} {
                    puts $out "# $reason"
                }
                set last $reason
            }
            puts $out $line
        }
    }
    close $out
    puts "wrote $file: $title, period $clock_period ps"
}

# Child sessions
if {$step eq "measure"} {
    if {[catch { measure [setting HANDOFF_CORNER ""] } message]} {
        fail $message
    }
    exit 0
}
if {$step eq "constraints"} {
    if {[catch { keep_constraints [setting HANDOFF_CORNER ""] } message]} {
        fail $message
    }
    exit 0
}
if {$step eq "write"} {
    if {[catch { write_handoff $::env(SIGNOFF_MODE) $::env(HANDOFF_ARRIVALS) $::env(HANDOFF_FILE) [setting HANDOFF_PERIOD ""] $::env(HANDOFF_HELD) } message]} {
        fail $message
    }
    exit 0
}

# Output folder and modes
set out_dir [setting HANDOFF_DIR build/handoff]
if {[info exists argv] && [llength $argv]} {
    set out_dir [lindex $argv 0]
}
set modes [setting HANDOFF_MODE {func shift}]
foreach mode $modes {
    if {$mode ni {func shift}} {
        fail "HANDOFF_MODE must be func or shift, not '$mode'"
    }
}
set logs [file join $out_dir logs]
file mkdir $logs

# Each measurement runs in a session of its own, one corner a session as in
# sign-off. They run in openroad, since at_mean_arrival, which the project's
# SDC sources from sign-off, tells the tile and SRAM macros from registers
# only through OpenROAD's database. In sta it counts their 24 clock pins into
# the mean and picks another register, 0.3 ps earlier at SS. The layout tool's
# own timer also picks another register at SS (mean 347.068 against
# sign-off's 347.042 ps), which put functional setup at SS 2.4 ps off
# sign-off's, so OpenROAD runs these sessions.
proc session {log} {
    global script
    puts "running $log"
    set failed [catch { exec openroad -no_splash -exit $script >& $log }]
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {$failed} {
        set lines [lsearch -all -inline -regexp [split $text \n] {^(FAIL|Error)}]
        if {![llength $lines]} {
            set lines [lrange [split [string trimright $text] \n] end-4 end]
        }
        fail "session stopped, see $log\n[join $lines \n]"
    }
    return $text
}

# Arrival at each corner
# Each session reads the project's SDC with the corner's role, as sign-off
# does, and its held constraints give the functional chain budgets too.
set arrivals {}
set held {}
foreach corner $corners {
    set ::env(HANDOFF_STEP) measure
    set ::env(HANDOFF_CORNER) $corner
    set ::env(SIGNOFF_MODE) func
    set ::env(SIGNOFF_ROLE) [dict get $roles $corner]
    set ::env(HANDOFF_SCRATCH) [file join $logs handoff_sdc_$corner.held.sdc]
    set text [session [file join $logs handoff_sdc_$corner.log]]
    if {![regexp -line "^arrival $corner (.*)$" $text -> figures]} {
        fail "no arrival at $corner in [file join $logs handoff_sdc_$corner.log]"
    }
    set figures [lindex $figures 0]
    dict set arrivals $corner $figures
    dict set held func $corner $::env(HANDOFF_SCRATCH)
    puts [format "%s: %s early %.3f late %.3f ps (mean %.3f ps)" $corner \
        [dict get $figures pin] [dict get $figures early] [dict get $figures late] [dict get $figures mean]]
    dict for {tile tile_figures} [dict get $figures tiles] {
        puts [format "%s: %s early %.3f late %.3f ps" $corner \
            [dict get $tile_figures pin] [dict get $tile_figures early] [dict get $tile_figures late]]
    }
}

# Chain budgets of the other modes at each corner
foreach mode $modes {
    foreach corner $corners {
        if {[dict exists $held $mode $corner]} continue
        set ::env(HANDOFF_STEP) constraints
        set ::env(HANDOFF_CORNER) $corner
        set ::env(SIGNOFF_MODE) $mode
        set ::env(SIGNOFF_ROLE) [dict get $roles $corner]
        set ::env(HANDOFF_SCRATCH) [file join $logs handoff_sdc_${mode}_$corner.held.sdc]
        session [file join $logs handoff_sdc_${mode}_$corner.log]
        dict set held $mode $corner $::env(HANDOFF_SCRATCH)
    }
}

# One file per mode
# The functional file is written once more at the chip's clock, the
# specification's period, since the grade's period may be shorter.
set chip_period [setting CHIP_PERIOD 888.8]
set files {}
foreach mode $modes {
    lappend files $mode $mode ""
    if {$mode eq "func"} {
        lappend files func func_[string map {. p} $chip_period] $chip_period
    }
}
foreach {mode name period} $files {
    set file [file join $out_dir abelia_sc_$name.sdc]
    set ::env(HANDOFF_STEP) write
    set ::env(SIGNOFF_MODE) $mode
    set ::env(SIGNOFF_ROLE) [dict get $roles SS]
    set ::env(HANDOFF_ARRIVALS) $arrivals
    set ::env(HANDOFF_HELD) [dict get $held $mode]
    set ::env(HANDOFF_FILE) $file
    set ::env(HANDOFF_PERIOD) $period
    set ::env(HANDOFF_SCRATCH) [file join $logs handoff_sdc_$name.held.sdc]
    session [file join $logs handoff_sdc_$name.log]
    if {![file exists $file]} {
        fail "$file was not written"
    }
    puts "wrote $file"
}
puts "HANDOFF SDC PASS"
exit 0
