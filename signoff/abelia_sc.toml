include = "signoff/abelia_sc.limits.toml"
design = "design.json"

[vars]
tile_views = "build/road_tile/views"

[files]
synth = "build/abelia_sc/synth/abelia_sc.v"
def = "build/abelia_sc/abelia_sc_final.def"
gds = "build/abelia_sc/abelia_sc.gds"

[[mode]]
name = "func"
sdc = ["constraints/abelia_sc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/abelia_sc.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "road_tile"
lef = "$tile_views/road_tile.lef"
gds = "build/road_tile/road_tile.gds"
lib = { slow = "$tile_views/road_tile_slow.lib", typical = "$tile_views/road_tile_typical.lib", fast = "$tile_views/road_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
