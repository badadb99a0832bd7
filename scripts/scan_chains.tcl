# Scan chain description of a routed level, as DEF SCANCHAINS and as a table
#
# Inputs: SCAN_DB (the routed database), SCAN_OUT (a folder) and SCAN_BLOCKS.
# SCAN_BLOCKS lists the tables already written for the hardened blocks that
# the level places (the tile's at the top). Their chains are entered as one
# element each, with their length in BITS.

proc fail {message} {
    puts "FAIL $message"
    puts "SCAN CHAINS FAIL"
    exit 1
}

foreach name {SCAN_DB SCAN_OUT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
if {![file readable $::env(SCAN_DB)]} {
    fail "cannot read $::env(SCAN_DB)"
}
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set design [$block getName]

# Chains of the hardened blocks
# A table row "chain IN OUT length N inverted 0|1" gives one chain of the
# block from its scan input pin to its scan output pin.
set block_chains {}
if {[info exists ::env(SCAN_BLOCKS)]} {
    foreach table $::env(SCAN_BLOCKS) {
        if {[catch {open $table} stream]} {
            fail "cannot read $table"
        }
        set master ""
        foreach line [split [read $stream] \n] {
            if {[regexp {^design (\S+)$} $line -> master]} {
                continue
            }
            if {[regexp {^chain \S+ (\S+) (\S+) length (\d+) inverted ([01])$} $line -> in out length inverted]} {
                if {$master eq ""} {
                    fail "$table gives a chain before its design line"
                }
                dict set block_chains $master $in [list $out $length $inverted]
            }
        }
        close $stream
        if {$master eq "" || ![dict exists $block_chains $master]} {
            fail "$table names no design or no chain"
        }
    }
}

# Scan elements reached from a net
# Buffers are passed and inverters counted. Each element comes back as
# {kind object parity}, the parity being the number of inversions since the
# chain's input, modulo 2.
proc reached {net parity} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list flop $iterm $parity]
        } elseif {[dict exists $::block_chains $master $pin]} {
            lappend found [list block $iterm $parity]
        } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[reached $next $parity]
            }
        } elseif {[string match INV* $master] && $pin eq "A"} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[reached $next [expr {1 - $parity}]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm $parity]
        }
    }
    return $found
}

# Trace every chain from its scan input
set inputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend inputs [list $index $bterm]
    }
}
set inputs [lsort -integer -index 0 $inputs]
if {[llength $inputs] == 0} {
    fail "$design has no scan_in port"
}

set chains {}
foreach entry $inputs {
    lassign $entry index bterm
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        fail "[$bterm getName] is not connected"
    }
    set parity 0
    set elements {}
    set bits 0
    while {1} {
        set next [reached $net $parity]
        if {[llength $next] != 1} {
            fail "chain from [$bterm getName]: [llength $next] scan loads on [$net getName] after $bits bits"
        }
        lassign [lindex $next 0] kind object parity
        if {$kind eq "port"} {
            break
        }
        set inst [$object getInst]
        set master [[$inst getMaster] getName]
        set in_pin [[$object getMTerm] getName]
        if {$kind eq "flop"} {
            set out_pin QN
            set length 1
            set inverts 1
        } else {
            lassign [dict get $block_chains $master $in_pin] out_pin length inverts
        }
        set out_term [$inst findITerm $out_pin]
        if {$out_term eq "NULL" || [$out_term getNet] eq "NULL"} {
            fail "chain from [$bterm getName]: [$inst getName]/$out_pin is not connected"
        }
        lappend elements [list [$inst getName] $master $in_pin $out_pin $length $parity]
        incr bits $length
        set net [$out_term getNet]
        set parity [expr {$parity ^ $inverts}]
        if {$bits > 1000000} {
            fail "chain from [$bterm getName] does not end"
        }
    }
    if {[llength $elements] == 0} {
        fail "chain from [$bterm getName] holds no flop"
    }
    lappend chains [list $index [$bterm getName] [$object getName] $bits $parity $elements]
}

# DEF
# Names keep the database's escapes, as in the level's own DEF. Each chain is
# a partition of its own, so that no reordering tool moves a flop from one
# chain to another. OpenROAD's DEF reader also fails on a chain without one.
file mkdir $::env(SCAN_OUT)
set def [open [file join $::env(SCAN_OUT) ${design}_scan.def] w]
puts $def "# Scan chains of $design, written by scripts/scan_chains.tcl from [file tail $::env(SCAN_DB)]"
puts $def "VERSION 5.8 ;"
puts $def "DIVIDERCHAR \"/\" ;"
puts $def "BUSBITCHARS \"\[\]\" ;"
puts $def "DESIGN $design ;"
puts $def ""
puts $def "SCANCHAINS [llength $chains] ;"
foreach chain $chains {
    lassign $chain index in out bits parity elements
    puts $def "  - chain_$index"
    puts $def "    + PARTITION chain_$index"
    puts $def "    + START PIN $in"
    puts $def "    + ORDERED"
    foreach element $elements {
        lassign $element name master in_pin out_pin length
        set line "      $name ( IN $in_pin ) ( OUT $out_pin )"
        if {$length > 1} {
            append line " ( BITS $length )"
        }
        puts $def $line
    }
    puts $def "    + STOP PIN $out ;"
}
puts $def "END SCANCHAINS"
puts $def ""
puts $def "END DESIGN"
close $def

# Table
# A position counts bits from scan_in, so a block's chain covers as many
# positions as it has flops. Inverted tells whether the bit held at that
# position (the first of a block) is the complement of the bit shifted in.
set table [open [file join $::env(SCAN_OUT) ${design}_scan.txt] w]
puts $table "# Scan chains of $design, written by scripts/scan_chains.tcl from [file tail $::env(SCAN_DB)]"
puts $table "# Shift: scan_en high, one bit a rising edge of clk."
puts $table "design $design"
puts $table "chains [llength $chains]"
foreach chain $chains {
    lassign $chain index in out bits parity elements
    puts $table ""
    puts $table "chain chain_$index $in $out length $bits inverted $parity"
    puts $table [format "# %8s %6s  %-8s %-12s %-12s %-22s %s" position bits inverted in out cell instance]
    set position 1
    foreach element $elements {
        lassign $element name master in_pin out_pin length inverted
        puts $table [format "  %8d %6d  %-8d %-12s %-12s %-22s %s" $position $length $inverted $in_pin $out_pin $master \
            [string map {\\ ""} $name]]
        incr position $length
    }
}
close $table

set total 0
foreach chain $chains {
    lassign $chain index in out bits
    puts [format "chain_%-3d %-14s %-14s %6d bits" $index $in $out $bits]
    incr total $bits
}
puts "SCAN CHAINS PASS ($design, [llength $chains] chains, $total bits)"
