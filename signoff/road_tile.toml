include = "signoff/road_tile.limits.toml"
design = "designs/road_tile.json"
# The speed grade's functional period, 0.8 ns, is the design's target_ns,
# which sign-off's sdc check holds. The limits name the clock themselves, so
# a [[timing.clock]] entry here would not be read.

[files]
synth = "build/road_tile/synth/road_tile.v"
def = "build/road_tile/road_tile_final.def"
gds = "build/road_tile/road_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/road_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/road_tile.sdc"]

# The chain hop gives each side of a tile port half the period. A chain
# input arrives no earlier than 35 ps after the mean clock arrival, since a
# port register launches it, and a chain output changes no earlier than
# 32 ps after it, plus the 8 ps of hold uncertainty, so that the next tile's
# input keeps its budget (both derivations stand in the constraints). The reset and scan enable keep a
# minimum of 0.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.035, 0.400]
output_ns = [-0.032, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.035, 3.0]
output_ns = [-0.032, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The top lands its vias on the tile's M5 straps every 9.6 um. Feeding the tile
# every 20 um along each strap is the coarser case, so the drop along the
# straps between landings is counted here with margin.
[power]
sources.VDD = [
    ["M5", 3.789, 2.5], ["M5", 3.789, 22.5], ["M5", 3.789, 42.5], ["M5", 3.789, 62.5], ["M5", 3.789, 82.5],
    ["M5", 9.189, 2.5], ["M5", 9.189, 22.5], ["M5", 9.189, 42.5], ["M5", 9.189, 62.5], ["M5", 9.189, 82.5],
    ["M5", 14.589, 2.5], ["M5", 14.589, 22.5], ["M5", 14.589, 42.5], ["M5", 14.589, 62.5], ["M5", 14.589, 82.5],
    ["M5", 19.989, 2.5], ["M5", 19.989, 22.5], ["M5", 19.989, 42.5], ["M5", 19.989, 62.5], ["M5", 19.989, 82.5],
    ["M5", 25.389, 2.5], ["M5", 25.389, 22.5], ["M5", 25.389, 42.5], ["M5", 25.389, 62.5], ["M5", 25.389, 82.5],
    ["M5", 30.789, 2.5], ["M5", 30.789, 22.5], ["M5", 30.789, 42.5], ["M5", 30.789, 62.5], ["M5", 30.789, 82.5],
]
sources.VSS = [
    ["M5", 3.501, 2.5], ["M5", 3.501, 22.5], ["M5", 3.501, 42.5], ["M5", 3.501, 62.5], ["M5", 3.501, 82.5],
    ["M5", 8.901, 2.5], ["M5", 8.901, 22.5], ["M5", 8.901, 42.5], ["M5", 8.901, 62.5], ["M5", 8.901, 82.5],
    ["M5", 14.301, 2.5], ["M5", 14.301, 22.5], ["M5", 14.301, 42.5], ["M5", 14.301, 62.5], ["M5", 14.301, 82.5],
    ["M5", 19.701, 2.5], ["M5", 19.701, 22.5], ["M5", 19.701, 42.5], ["M5", 19.701, 62.5], ["M5", 19.701, 82.5],
    ["M5", 25.101, 2.5], ["M5", 25.101, 22.5], ["M5", 25.101, 42.5], ["M5", 25.101, 62.5], ["M5", 25.101, 82.5],
    ["M5", 30.501, 2.5], ["M5", 30.501, 22.5], ["M5", 30.501, 42.5], ["M5", 30.501, 62.5], ["M5", 30.501, 82.5],
]
