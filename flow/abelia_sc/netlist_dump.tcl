# Ports and cell connections of a database, one line each, for the ECO's comparison

read_db $::env(DUMP_DB)
set block [ord::get_db_block]
set out [open $::env(DUMP_FILE) w]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    puts $out "port [$bterm getIoType] [$bterm getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
}
foreach inst [$block getInsts] {
    set line "inst [$inst getName] [[$inst getMaster] getName]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            append line " [[$iterm getMTerm] getName] [$net getName]"
        }
    }
    puts $out $line
}
close $out
