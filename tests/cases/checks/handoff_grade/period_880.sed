s/^create_clock -name clk -period 888\.8 /create_clock -name clk -period 880 /
