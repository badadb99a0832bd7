include = "signoff/road_tile.limits.toml"
design = "designs/road_tile.json"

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

# The chain hop gives each side of a tile port half the period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
