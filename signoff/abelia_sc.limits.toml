# Abelia-SC top: the specification's limits.
kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 1.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 3.0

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

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# FIGURE interval_cycles: spacing of consecutive events at the output while the input keeps ahead of the core
[[goal]]
figure = "bench_max_interval_cycles"
max = 48

# FIGURE latency_cycles: end marker accepted to the event's last supercluster accepted, sc_ready high
[[goal]]
figure = "bench_max_latency_cycles"
max = 180

# Outline: two rows of eight tiles with 10 um channels and the west column
# (443.0 x 186.3 um die).
[[goal]]
figure = "die_area_um2"
max = 83000
