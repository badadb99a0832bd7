# Road tile: the specification's limits for the hardened partition.
kind = "block"
kit = "asap7"
# Planned size from the first synthesis (10,502 cells at LANES = 8), doubled.
cells = 21000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline: the tile core holds its scan netlist at 58% utilization, aspect 1:2.5
# (34.29 x 85.86 um die).
[[goal]]
figure = "die_area_um2"
max = 2950
