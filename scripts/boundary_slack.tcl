# Setup and hold on both sides of the top's SRAM, input-port and chain-driver boundaries, one corner a session
#
# Usage: BOUNDARY_CORNER=SS|FF sta -threads 1 -no_splash -exit scripts/boundary_slack.tcl

proc stop {message} {
    puts "BOUNDARY SLACK FAIL: $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Corner
set corner [setting BOUNDARY_CORNER SS]
if {$corner ni {SS FF}} {
    stop "BOUNDARY_CORNER must be SS or FF, not '$corner'"
}
set role [dict get {SS slow FF fast} $corner]

# Inputs
set exports [setting BOUNDARY_EXPORTS build/signoff]
set netlist [setting TOP_NETLIST $exports/abelia_sc/layout/final.v]
set spef [setting BOUNDARY_SPEF $exports/abelia_sc/parasitics/$corner.spef]
set sdc [setting BOUNDARY_SDC constraints/abelia_sc.sdc]
set tile_views [setting TILE_VIEWS build/road_tile/views]
set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set kit_libs $platform/lib/NLDM
set sram_cell fakeregfile_64x64
set tile_cell road_tile

set libs {}
foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        lappend libs $kit_libs/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
}
lappend libs [setting SRAM_LIB $kit_libs/$sram_cell.lib] $tile_views/${tile_cell}_$role.lib

puts "abelia_sc, corner $corner, functional mode"
puts "netlist: $netlist"
puts "parasitics: $spef"
puts "constraints: $sdc"
foreach path [concat [list $netlist $spef $sdc] $libs] {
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
if {[catch { link_design abelia_sc } message] || [sta::top_instance] eq "NULL"} {
    stop "link_design abelia_sc: $message"
}
if {[catch { read_spef -corner $role $spef } message]} {
    stop "read_spef $spef: $message"
}

# Constraints after the clock tree
set ::clock_tree_built 1
set SIGNOFF_MODE func
set SIGNOFF_ROLE $role
if {[catch { read_sdc $sdc } message]} {
    stop "read_sdc $sdc: $message"
}
set_propagated_clock [all_clocks]
set period [sta::time_sta_ui [[lindex [all_clocks] 0] period]]
puts [format "clock %s, period %.1f ps" [get_name [lindex [all_clocks] 0]] $period]

# Parasitics
# A driver may lack wires only when nothing loads it or when it is a tie
# cell. Any other miss means the file belongs to another layout.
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
    stop "[llength $missing] loaded drivers without parasitics in $spef ([join [lrange $missing 0 4] {, }])"
}
sta::worst_slack_cmd max

# Helpers
proc names {objects} {
    lmap object $objects { get_full_name $object }
}

proc need {what objects} {
    if {[llength $objects] == 0} {
        stop "no $what found"
    }
    return $objects
}

proc pins_named {cells pattern} {
    set found {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell] {
            if {[string match $pattern [get_property $pin lib_pin_name]]} {
                lappend found $pin
            }
        }
    }
    return $found
}

proc unique_cells {pins} {
    set seen {}
    set cells {}
    foreach pin $pins {
        if {[$pin is_top_level_port]} {
            continue
        }
        set cell [$pin instance]
        set name [get_full_name $cell]
        if {![dict exists $seen $name]} {
            dict set seen $name 1
            lappend cells $cell
        }
    }
    return $cells
}

# Clock arrival of a pin, midway between its early and late rising arrival,
# as the port budgets take it.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        stop "no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc arrival_range {pins} {
    set times [lmap pin $pins { arrival $pin }]
    list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]
}

proc print_arrivals {label pins} {
    lassign [arrival_range $pins] low high mean count
    puts [format "  clock %-34s %5d pins  min %6.1f  mean %6.1f  max %6.1f ps" $label $count $low $mean $high]
}

# Worst slack of a check over every endpoint that the selection reaches:
# {endpoints slack start end}. Paths that start and end in the group whose
# clock moves keep their slack, so they are left out, and with functional
# set the scan inputs are left out too.
proc worst {delay selection {group {}} {functional 0}} {
    set ends {}
    set worst ""
    foreach path [find_timing_paths -path_delay $delay {*}$selection \
            -group_path_count 100000000 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        if {[in_group $start $group] && [in_group $end $group]} {
            continue
        }
        if {$functional && ![$end is_top_level_port] && [get_property $end lib_pin_name] eq "SI"} {
            continue
        }
        set slack [sta::time_sta_ui [$path slack]]
        dict set ends [get_full_name $end] 1
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name $start] [get_full_name $end]]
        }
    }
    if {$worst eq ""} {
        return [list 0 "" "" ""]
    }
    linsert $worst 0 [dict size $ends]
}

proc in_group {pin group} {
    expr {[dict size $group] > 0 && ![$pin is_top_level_port] && [dict exists $group [get_full_name [$pin instance]]]}
}

proc clock_pins_outside {group} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        if {![in_group $pin $group]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc group_of {cells} {
    set group {}
    foreach cell $cells {
        dict set group [get_full_name $cell] 1
    }
    return $group
}

# One line for each check of a path group, and the worst slacks kept by key
# for the room lines. A group that no check times stops the script.
proc print_paths {key label selection {group {}} {functional 0}} {
    set timed 0
    foreach check {setup hold} delay {max min} {
        lassign [worst $delay $selection $group $functional] count slack start end
        if {$count == 0} {
            puts [format "  %-5s %-38s %6s endpoints  not timed" $check $label -]
            dict set ::slack $key $check ""
            continue
        }
        incr timed
        dict set ::slack $key $check $slack
        puts [format "  %-5s %-38s %6d endpoints  worst %+8.1f ps  %s to %s" $check $label $count $slack $start $end]
    }
    if {$timed == 0} {
        stop "no timed path: $label"
    }
}

# The least of the given slacks, each named by key and check
proc print_room {label args} {
    set least ""
    foreach {key check} $args {
        set slack [dict get $::slack $key $check]
        if {$slack ne "" && ($least eq "" || $slack < [lindex $least 0])} {
            set least [list $slack "$key $check"]
        }
    }
    puts [format "  room: %s by %.1f ps, bound by %s" $label {*}$least]
}

# Top registers
# Edge-triggered registers only, which leaves out the clock gates, and
# neither the strip SRAMs nor the tiles.
set top_registers {}
foreach cell [all_registers -cells -edge_triggered] {
    if {[get_property $cell ref_name] ni [list $sram_cell $tile_cell]} {
        lappend top_registers $cell
    }
}
need "top registers" $top_registers
set register_names {}
foreach cell $top_registers {
    dict set register_names [get_full_name $cell] 1
}
proc registers_of {pins} {
    set cells {}
    foreach cell [unique_cells $pins] {
        if {[dict exists $::register_names [get_full_name $cell]]} {
            lappend cells $cell
        }
    }
    return $cells
}
set top_clock_pins [pins_named $top_registers CLK]
need "top register clock pins" $top_clock_pins
puts [format "top registers: %d" [llength $top_registers]]
print_arrivals "top registers" $top_clock_pins
if {[info commands mean_clock_arrival] ne ""} {
    puts [format "  mean clock arrival of the port budgets: %.1f ps" [mean_clock_arrival clk]]
}
foreach name [array names ::clock_arrival::chosen] {
    set pin $::clock_arrival::chosen($name)
    puts [format "  reference pin of the port budgets: %s at %.1f ps" [get_full_name $pin] [arrival $pin]]
}
set slack {}

# Strip SRAMs
# Each SRAM takes its inputs from the top's registers and its read data goes
# to the top's registers, so its own clock sits between both sets of paths.
puts "\nSRAM"
set srams [need "$sram_cell instances" [get_cells -filter "ref_name == $sram_cell" *]]
set sram_clocks {}
set sram_inputs {}
set sram_outputs {}
foreach sram $srams {
    foreach pin [get_pins -of_objects $sram] {
        set direction [get_property $pin direction]
        if {[get_property $pin is_register_clock]} {
            lappend sram_clocks $pin
        } elseif {$direction eq "input"} {
            lappend sram_inputs $pin
        } elseif {$direction eq "output"} {
            lappend sram_outputs $pin
        }
    }
}
need "SRAM clock pins" $sram_clocks
need "SRAM input pins" $sram_inputs
need "SRAM output pins" $sram_outputs

set sram_drivers [need "registers driving SRAM inputs" \
    [registers_of [get_fanin -to $sram_inputs -flat -startpoints_only]]]
set sram_captures [need "registers capturing SRAM read data" \
    [registers_of [get_fanout -from $sram_outputs -flat -endpoints_only]]]
puts [format "%d SRAMs, %d input pins, %d driving registers, %d capturing registers" \
    [llength $srams] [llength $sram_inputs] [llength $sram_drivers] [llength $sram_captures]]
print_paths sram_inputs "into SRAM inputs" [list -to $sram_inputs]
print_paths sram_reads "SRAM read data to registers" [list -from $sram_clocks]
print_arrivals "SRAM clock pins" $sram_clocks
print_arrivals "registers driving SRAM inputs" [pins_named $sram_drivers CLK]
print_arrivals "registers capturing read data" [pins_named $sram_captures CLK]
print_room "SRAM clocks earlier" sram_inputs setup sram_reads hold

# Each SRAM alone, since each has its own clock branch
puts [format "  %-28s %7s %7s %7s %8s %8s %8s %8s %15s %15s" instance wclk rclk drivers \
    "in setup" "in hold" "rd setup" "rd hold" "drivers" "captures"]
foreach sram $srams {
    set clocks [pins_named [list $sram] *clk]
    set inputs {}
    foreach pin $sram_inputs {
        if {[$pin instance] eq $sram} {
            lappend inputs $pin
        }
    }
    set outputs {}
    foreach pin $sram_outputs {
        if {[$pin instance] eq $sram} {
            lappend outputs $pin
        }
    }
    set drivers [registers_of [get_fanin -to $inputs -flat -startpoints_only]]
    set captures [registers_of [get_fanout -from $outputs -flat -endpoints_only]]
    if {[llength $drivers] == 0 || [llength $captures] == 0} {
        stop "[get_full_name $sram] has no driving or no capturing registers"
    }
    set in_setup [lindex [worst max [list -to $inputs]] 1]
    set in_hold [lindex [worst min [list -to $inputs]] 1]
    set read_setup [lindex [worst max [list -from $clocks]] 1]
    set read_hold [lindex [worst min [list -from $clocks]] 1]
    lassign [arrival_range [pins_named $drivers CLK]] driver_low driver_high
    lassign [arrival_range [pins_named $captures CLK]] capture_low capture_high
    puts [format "  %-28s %7.1f %7.1f %7d %+8.1f %+8.1f %+8.1f %+8.1f %6.1f-%-6.1f %6.1f-%-6.1f" \
        [get_full_name $sram] [arrival [pins_named [list $sram] wclk]] [arrival [pins_named [list $sram] rclk]] \
        [llength $drivers] $in_setup $in_hold $read_setup $read_hold \
        $driver_low $driver_high $capture_low $capture_high]
}

# Input ports
# The data inputs and the registers that they reach first. Moving those
# registers' clocks shifts every path into them, not only the ports' own.
puts "\nInput ports"
set data_ports {}
foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]]} {
        lappend data_ports $port
    }
}
need "data input ports" $data_ports
set port_ends [get_fanout -from $data_ports -flat -endpoints_only]
set port_registers [need "registers behind the data input ports" [registers_of $port_ends]]
set port_register_clocks [pins_named $port_registers CLK]
puts [format "%d data input ports, %d endpoints, %d registers" \
    [llength $data_ports] [llength $port_ends] [llength $port_registers]]
print_paths port_inputs "from the input ports" [list -from $data_ports -to $port_ends]
set port_group [group_of $port_registers]
print_paths port_others "into them from other registers" \
    [list -from [clock_pins_outside $port_group] -to [pins_named $port_registers {[DS]*}]]
print_paths port_onward "from them to other endpoints" [list -from $port_register_clocks] $port_group
print_paths port_onward_functional "the same without scan inputs" [list -from $port_register_clocks] $port_group 1
print_arrivals "registers behind the ports" $port_register_clocks
print_room "port registers earlier" port_inputs setup port_others setup port_onward hold
print_room "port registers earlier, scan inputs aside" port_inputs setup port_others setup port_onward_functional hold

# Each input bus alone, since the cluster inputs, the ready and the reset
# reach different registers
puts [format "  %-10s %5s %9s %8s %8s %9s %8s %8s %9s %15s" bus ports registers \
    "in setup" "in hold" "oth setup" "on setup" "on hold" "on D hold" "clock"]
set buses {}
foreach port $data_ports {
    dict lappend buses [regsub {\[\d+\]$} [get_full_name $port] {}] $port
}
foreach bus [lsort [dict keys $buses]] {
    set ports [dict get $buses $bus]
    set ends [get_fanout -from $ports -flat -endpoints_only]
    set registers [registers_of $ends]
    if {[llength $registers] == 0} {
        stop "no registers behind $bus"
    }
    set group [group_of $registers]
    set clocks [pins_named $registers CLK]
    set row {}
    lappend row [lindex [worst max [list -from $ports -to $ends]] 1] [lindex [worst min [list -from $ports -to $ends]] 1]
    lappend row [lindex [worst max [list -from [clock_pins_outside $group] -to [pins_named $registers {[DS]*}]]] 1]
    lappend row [lindex [worst max [list -from $clocks] $group] 1] [lindex [worst min [list -from $clocks] $group] 1]
    lappend row [lindex [worst min [list -from $clocks] $group 1] 1]
    set row [lmap value $row { if {$value eq ""} { string cat - } else { format %+.1f $value } }]
    lassign [arrival_range $clocks] low high
    puts [format "  %-10s %5d %9d %8s %8s %9s %8s %8s %9s %6.1f-%-6.1f" $bus [llength $ports] [llength $registers] {*}$row $low $high]
}

# Chain inputs that the top drives
# Tile chain inputs that no tile output reaches: the first tile's satellite
# inputs from the streamer and the even tiles' scan inputs from the ports.
puts "\nChain drivers"
set tiles [need "$tile_cell instances" [get_cells -filter "ref_name == $tile_cell" *]]
set tile_outputs {}
set chain_inputs {}
foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile] {
        set name [get_property $pin lib_pin_name]
        if {[get_property $pin direction] eq "output"} {
            lappend tile_outputs $pin
        } elseif {[string match sat_in_* $name] || [string match scan_in* $name]} {
            lappend chain_inputs $pin
        }
    }
}
set from_tiles {}
foreach pin [get_fanout -from $tile_outputs -flat -endpoints_only] {
    dict set from_tiles [get_full_name $pin] 1
}
set driven_satellite {}
set driven_scan {}
foreach pin $chain_inputs {
    if {[dict exists $from_tiles [get_full_name $pin]]} {
        continue
    }
    if {[string match sat_in_* [get_property $pin lib_pin_name]]} {
        lappend driven_satellite $pin
    } else {
        lappend driven_scan $pin
    }
}
need "satellite inputs driven by the top" $driven_satellite
need "scan inputs driven by the top" $driven_scan
set driven_tiles [unique_cells $driven_satellite]
set scan_tiles [unique_cells $driven_scan]
puts [format "satellite inputs driven by the top: %d on %s" [llength $driven_satellite] [join [names $driven_tiles] {, }]]
puts [format "scan inputs driven by the top: %d on %s" [llength $driven_scan] [join [names $scan_tiles] {, }]]

set chain_drivers [need "registers driving the satellite inputs" \
    [registers_of [get_fanin -to $driven_satellite -flat -startpoints_only]]]
set chain_driver_clocks [pins_named $chain_drivers CLK]
puts [format "%d registers drive them" [llength $chain_drivers]]
print_paths chain_satellite "into the driven satellite inputs" [list -to $driven_satellite]
print_paths chain_scan "into the driven scan inputs" [list -to $driven_scan]
set chain_group [group_of $chain_drivers]
set outside_drivers [clock_pins_outside $chain_group]
print_paths chain_driver_data "into the drivers' D" [list -from $outside_drivers -to [pins_named $chain_drivers D]]
print_paths chain_driver_scan "into the drivers' SI" [list -from $outside_drivers -to [pins_named $chain_drivers SI]]
print_paths chain_onward "from the drivers to other endpoints" [list -from $chain_driver_clocks] $chain_group
print_paths chain_onward_functional "the same without scan inputs" [list -from $chain_driver_clocks] $chain_group 1
print_arrivals "satellite drivers" $chain_driver_clocks
print_arrivals "tiles with driven satellite inputs" [pins_named $driven_tiles clk]
print_arrivals "tiles with driven scan inputs" [pins_named $scan_tiles clk]
print_room "satellite drivers later" chain_onward setup chain_driver_data hold chain_driver_scan hold
print_room "satellite drivers later, scan inputs aside" chain_onward_functional setup chain_driver_data hold

exit 0
