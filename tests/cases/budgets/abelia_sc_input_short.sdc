# Top constraints with the chain inputs that the top drives held to 70 ps after the receiving tile's mean
source constraints/abelia_sc.sdc
foreach tile {00 02 04 06 08 10 12 14} {
    set pins [get_pins u_tile_$tile/scan_in*]
    if {$tile eq "00"} {
        set pins [concat [get_pins u_tile_00/sat_in_*] $pins]
    }
    set_output_delay -clock clk -reference_pin [get_pins u_tile_$tile/clk] \
        -min [expr {-(70 - 8 + [dict get $tile_insertion $role])}] $pins
}
