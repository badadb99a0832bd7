s/^create_clock -name clk -period \$period /create_clock -name clk -period $period -waveform [list 0 [expr {$period * 0.4}]] /
