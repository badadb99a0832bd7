# Before the repair after placement

# Cells kept out
# The stock flow reads its list of cells kept out of repair in some stages
# only, and this repair took up to 85 flops to SLVT without it.
set_dont_use $::env(DONT_USE_CELLS)

# Port nets kept as they are
# Timing repair after placement may rebuild the logic behind a port buffer
# and drop the buffer (sc_ready lost its own at 800 ps), while sign-off wants
# a buffer at every port that switches. The nets of the data ports are
# therefore left untouched from here on.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
        continue
    }
    $net setDoNotTouch 1
    incr kept
}
utl::info FLW 935 "$kept port nets kept as they are"

# Setup only
# This repair runs before the clock tree, on an ideal clock, where hold means
# nothing, and it put 542 hold buffers into the placement at 800 ps. Hold is
# left to the repairs after the tree. The exception holds in this step's
# session only.
set_false_path -hold -from [get_clocks clk]
