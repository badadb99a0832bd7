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

[[allow]]
what = "unread_input"
names = [
    "cl_data[40]", "cl_data[41]", "cl_data[42]", "cl_data[43]", "cl_data[44]", "cl_data[45]",
    "cl_data[46]", "cl_data[47]", "cl_data[48]", "cl_data[49]", "cl_data[50]", "cl_data[51]",
    "cl_data[52]", "cl_data[53]", "cl_data[54]", "cl_data[55]", "cl_data[56]", "cl_data[57]",
    "cl_data[58]", "cl_data[59]", "cl_data[60]", "cl_data[61]", "cl_data[62]", "cl_data[63]",
    "cl_data[104]", "cl_data[105]", "cl_data[106]", "cl_data[107]", "cl_data[108]", "cl_data[109]",
    "cl_data[110]", "cl_data[111]", "cl_data[112]", "cl_data[113]", "cl_data[114]", "cl_data[115]",
    "cl_data[116]", "cl_data[117]", "cl_data[118]", "cl_data[119]", "cl_data[120]", "cl_data[121]",
    "cl_data[122]", "cl_data[123]", "cl_data[124]", "cl_data[125]", "cl_data[126]", "cl_data[127]",
    "cl_data[168]", "cl_data[169]", "cl_data[170]", "cl_data[171]", "cl_data[172]", "cl_data[173]",
    "cl_data[174]", "cl_data[175]", "cl_data[176]", "cl_data[177]", "cl_data[178]", "cl_data[179]",
    "cl_data[180]", "cl_data[181]", "cl_data[182]", "cl_data[183]", "cl_data[184]", "cl_data[185]",
    "cl_data[186]", "cl_data[187]", "cl_data[188]", "cl_data[189]", "cl_data[190]", "cl_data[191]",
    "cl_data[232]", "cl_data[233]", "cl_data[234]", "cl_data[235]", "cl_data[236]", "cl_data[237]",
    "cl_data[238]", "cl_data[239]", "cl_data[240]", "cl_data[241]", "cl_data[242]", "cl_data[243]",
    "cl_data[244]", "cl_data[245]", "cl_data[246]", "cl_data[247]", "cl_data[248]", "cl_data[249]",
    "cl_data[250]", "cl_data[251]", "cl_data[252]", "cl_data[253]", "cl_data[254]", "cl_data[255]",
]
reason = "bits 63:40 of each cluster word carry the clustering partition's flags, which this block does not use"

# In functional mode scan_en is held at 0, so the tiles' scan muxes block scan_in.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_tile_*.scan_in"]
modes = ["func"]
reason = "scan_in reaches only the tiles' scan inputs, which their scan muxes block while scan_en is 0 in functional mode"
