include = "signoff/abelia_sc.limits.toml"
name = "abelia_sc_strip_mask"
design = "eco/strip_mask/design.json"
# Release 1.4: the strip mask as a functional ECO of release 1.3's routed top
# (make strip-mask-eco). The limits are the top's, unchanged. The design file
# names the patched copy of the RTL, model and testbench in
# build/strip_mask/src, which make strip-mask-copy writes from eco/strip_mask.

[vars]
tile_views = "build/road_tile/views"

[files]
synth = "build/strip_mask/synth/abelia_sc.v"
def = "build/strip_mask/eco/abelia_sc_strip_mask_final.def"
gds = "build/strip_mask/eco/abelia_sc_strip_mask.gds"

# The ECO starts from release 1.3's signed-off top (make top-eco), and keeps
# its ports, pins, outline, placement and clock tree. Excepted are the new
# register and its clock gate, which join the register tree, and the cells
# whose only function was the old cones of the changed registers and clock-gate
# enables, which the patch sweeps; both lists are those of the patch report
# that make strip-mask-eco writes (build/strip_mask/eco/patch.txt).
[frozen]
start = "build/abelia_sc/eco/abelia_sc_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # new register u_config_regs.strip_mask and its clock gate u_mask_gate
    "u_config_regs.strip_mask[0]$_SDFF_PP0_", "u_config_regs.u_mask_gate.u_icg",
    "u_config_regs.strip_mask[1]$_SDFF_PP0_", "u_config_regs.strip_mask[2]$_SDFF_PP0_",
    "u_config_regs.strip_mask[3]$_SDFF_PP0_", "u_config_regs.strip_mask[4]$_SDFF_PP0_",
    "u_config_regs.strip_mask[5]$_SDFF_PP0_", "u_config_regs.strip_mask[6]$_SDFF_PP0_",
    "u_config_regs.strip_mask[7]$_SDFF_PP0_",
    # cells of the old cones that drive nothing once the changed ends are reconnected
    "_38478_", "_38477_", "_38476_", "_38475_", "_38474_", "_38473_", "_38472_", "_38471_", "_41313_",
    "_41312_", "_40037_", "_40187_", "_40185_", "_40182_", "_40179_", "_40176_", "_40172_", "_40036_",
    "_40163_", "_40160_", "_40157_", "_40154_", "_40150_", "_40146_", "_40137_", "remap9711", "_40132_",
    "_40128_", "_40035_", "_40125_", "_40121_", "_40112_", "_40110_", "_40107_", "_40103_", "_40099_",
    "_40094_", "_40085_", "_40083_", "_40034_", "_40080_", "_40076_", "_40072_", "_40068_", "rebuffer4484",
    "rebuffer4241", "_40059_", "_40057_", "_40054_", "_40050_", "_40046_", "rebuffer7273", "_40042_",
    "_40014_", "_40033_", "remap9703", "_40028_", "remap9702", "_40024_", "rebuffer4239", "_40023_",
    "_40022_", "_40020_", "_40019_", "_40018_", "_40017_", "_40016_", "_40015_", "_40003_", "remap9689",
    "remap9688", "_39996_", "_40001_", "_39998_", "_39995_", "remap9906", "remap9884", "remap9883",
    "_39992_", "_39988_", "load_slew11178", "rebuffer4487", "rebuffer4486", "rebuffer4485", "rebuffer4238",
    "_40194_", "_40186_", "remap9700", "remap9681", "remap9680", "remap9657", "remap9656", "_40191_",
    "_40181_", "_40190_", "_40178_", "_40177_", "_40189_", "_40175_", "_40174_", "_40173_", "_40188_",
    "_40171_", "_40170_", "remap9910", "remap9909", "_40169_", "_40158_", "_40010_", "remap9685", "_40167_",
    "_40156_", "remap9905", "remap9904", "_40166_", "_40153_", "_40152_", "remap9899", "_40165_", "_40149_",
    "_40148_", "_40147_", "_40164_", "_40145_", "_31058_", "_40144_", "remap9885", "remap9712", "remap9710",
    "_40141_", "remap9908", "remap9907", "remap9882", "remap9655", "remap9654", "_40140_", "_40127_",
    "_40139_", "_40124_", "_40123_", "remap9630", "remap9629", "remap9628", "_40138_", "_40120_", "_40009_",
    "_39994_", "remap9646", "remap9645", "_40119_", "_40111_", "_40118_", "remap9697", "remap9696",
    "_40116_", "remap9903", "remap9902", "_40104_", "_40115_", "remap9695", "remap9694", "remap9886",
    "_40114_", "remap9677", "remap9676", "remap9627", "remap9626", "_40095_", "_40113_", "_40093_",
    "_40092_", "remap9889", "remap9707", "_40081_", "_40089_", "remap9706", "remap9705", "remap9675",
    "remap9674", "_40088_", "_40075_", "_40074_", "remap9673", "remap9672", "_40008_", "_39991_", "_39990_",
    "remap9879", "remap9622", "_40087_", "_40071_", "_40070_", "remap9651", "_40086_", "rebuffer4247",
    "rebuffer4194", "_40067_", "_40066_", "_40058_", "_40065_", "remap9650", "remap9649", "rebuffer4248",
    "_40063_", "_40053_", "_40052_", "_40051_", "_40062_", "remap9671", "remap9670", "remap9625",
    "remap9624", "_40061_", "_40045_", "_40044_", "_40043_", "_40060_", "rebuffer4246", "rebuffer4197",
    "_40041_", "_40040_", "_40032_", "rebuffer4245", "remap9892", "remap9891", "rebuffer4198", "remap9691",
    "remap9690", "remap9868", "remap9648", "remap9647", "_40007_", "rebuffer4244", "_39984_", "remap9344",
    "_34836_", "_34835_", "_34496_", "_34495_", "rebuffer4525", "_34494_", "_34493_", "_34491_", "_34490_",
    "rebuffer3572", "_34489_", "rebuffer3570", "_34488_", "_30983_", "_30972_", "_30963_", "_30943_",
    "_30931_", "_30921_", "rebuffer4490", "_30909_", "_30895_", "_31073_", "_31071_", "_31070_", "_31063_",
    "_31060_", "_31051_", "_31048_", "_31039_", "_31037_", "remap9641", "_31028_", "_31026_", "_31025_",
    "rebuffer4204", "_31017_", "_31014_", "_31013_", "_31006_", "_31003_", "remap9893", "load_slew11349",
    "_30993_", "_30991_", "remap9890", "_31090_", "_31089_", "_31088_", "_30982_", "remap9348",
    "rebuffer9825", "_31069_", "_31087_", "_31062_", "_31086_", "rebuffer4254", "remap9291", "remap9290",
    "_31059_", "_31085_", "_30962_", "_30961_", "_31050_", "_31084_", "_31083_", "_31082_", "remap9642",
    "_30942_", "_30941_", "_30940_", "_31081_", "_31080_", "_31035_", "_30930_", "_30929_", "_30928_",
    "rebuffer7215", "_31079_", "_31078_", "_31024_", "_30920_", "remap9285", "remap9243", "remap9242",
    "_30917_", "_30914_", "remap9284", "rebuffer9802", "remap9898", "remap9897", "remap9896", "remap9895",
    "_31016_", "_30908_", "remap9346", "_31075_", "_31074_", "remap9640", "remap9887", "remap9878",
    "remap9877", "_30868_", "_30867_", "_30858_",
]
reason = "the strip mask register and its clock gate are new sinks of the register tree, and the swept cells computed only the old next state of the 107 changed registers and 40 changed clock-gate enables, which the patched cones replace"

# Targets of the ECO against release 1.3's clean run at 9a219cc
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "setup_slack_ns"
min = 0.0151

[[goal]]
figure = "hold_slack_ns"
min = 0.0031

[[goal]]
figure = "energy_per_cycle_pj"
value = "power_mw * period_ns"
max = 107.9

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

# Bump feed points, written by 'make top-bumps' (flow/abelia_sc/bumps.tcl)
# from the final layout; regenerate them when the grid or the die changes.
[power]
sources.VDD = [["M9", 9.160, 10.160], ["M9", 9.160, 16.160], ["M9", 9.160, 22.160], ["M9", 15.160, 10.160], ["M9", 15.160, 16.160], ["M9", 15.160, 22.160], ["M9", 21.160, 10.160], ["M9", 21.160, 16.160], ["M9", 21.160, 22.160], ["M9", 69.160, 10.160], ["M9", 69.160, 16.160], ["M9", 69.160, 22.160], ["M9", 75.160, 10.160], ["M9", 75.160, 16.160], ["M9", 75.160, 22.160], ["M9", 81.160, 10.160], ["M9", 81.160, 16.160], ["M9", 81.160, 22.160], ["M9", 129.160, 10.160], ["M9", 129.160, 16.160], ["M9", 129.160, 22.160], ["M9", 135.160, 10.160], ["M9", 135.160, 16.160], ["M9", 135.160, 22.160], ["M9", 141.160, 10.160], ["M9", 141.160, 16.160], ["M9", 141.160, 22.160], ["M9", 189.160, 10.160], ["M9", 189.160, 16.160], ["M9", 189.160, 22.160], ["M9", 195.160, 10.160], ["M9", 195.160, 16.160], ["M9", 195.160, 22.160], ["M9", 201.160, 10.160], ["M9", 201.160, 16.160], ["M9", 201.160, 22.160], ["M9", 249.160, 10.160], ["M9", 249.160, 16.160], ["M9", 249.160, 22.160], ["M9", 255.160, 10.160], ["M9", 255.160, 16.160], ["M9", 255.160, 22.160], ["M9", 261.160, 10.160], ["M9", 261.160, 16.160], ["M9", 261.160, 22.160], ["M9", 309.160, 10.160], ["M9", 309.160, 16.160], ["M9", 309.160, 22.160], ["M9", 315.160, 10.160], ["M9", 315.160, 16.160], ["M9", 315.160, 22.160], ["M9", 321.160, 10.160], ["M9", 321.160, 16.160], ["M9", 321.160, 22.160], ["M9", 369.160, 10.160], ["M9", 369.160, 16.160], ["M9", 369.160, 22.160], ["M9", 375.160, 10.160], ["M9", 375.160, 16.160], ["M9", 375.160, 22.160], ["M9", 381.160, 10.160], ["M9", 381.160, 16.160], ["M9", 381.160, 22.160], ["M9", 39.160, 40.160], ["M9", 39.160, 46.160], ["M9", 39.160, 52.160], ["M9", 45.160, 40.160], ["M9", 45.160, 46.160], ["M9", 45.160, 52.160], ["M9", 51.160, 40.160], ["M9", 51.160, 46.160], ["M9", 51.160, 52.160], ["M9", 99.160, 40.160], ["M9", 99.160, 46.160], ["M9", 99.160, 52.160], ["M9", 105.160, 40.160], ["M9", 105.160, 46.160], ["M9", 105.160, 52.160], ["M9", 111.160, 40.160], ["M9", 111.160, 46.160], ["M9", 111.160, 52.160], ["M9", 159.160, 40.160], ["M9", 159.160, 46.160], ["M9", 159.160, 52.160], ["M9", 165.160, 40.160], ["M9", 165.160, 46.160], ["M9", 165.160, 52.160], ["M9", 171.160, 40.160], ["M9", 171.160, 46.160], ["M9", 171.160, 52.160], ["M9", 219.160, 40.160], ["M9", 219.160, 46.160], ["M9", 219.160, 52.160], ["M9", 225.160, 40.160], ["M9", 225.160, 46.160], ["M9", 225.160, 52.160], ["M9", 231.160, 40.160], ["M9", 231.160, 46.160], ["M9", 231.160, 52.160], ["M9", 279.160, 40.160], ["M9", 279.160, 46.160], ["M9", 279.160, 52.160], ["M9", 285.160, 40.160], ["M9", 285.160, 46.160], ["M9", 285.160, 52.160], ["M9", 291.160, 40.160], ["M9", 291.160, 46.160], ["M9", 291.160, 52.160], ["M9", 339.160, 40.160], ["M9", 339.160, 46.160], ["M9", 339.160, 52.160], ["M9", 345.160, 40.160], ["M9", 345.160, 46.160], ["M9", 345.160, 52.160], ["M9", 351.160, 40.160], ["M9", 351.160, 46.160], ["M9", 351.160, 52.160], ["M9", 399.160, 40.160], ["M9", 399.160, 46.160], ["M9", 399.160, 52.160], ["M9", 405.160, 40.160], ["M9", 405.160, 46.160], ["M9", 405.160, 52.160], ["M9", 411.160, 40.160], ["M9", 411.160, 46.160], ["M9", 411.160, 52.160], ["M9", 9.160, 70.160], ["M9", 9.160, 76.160], ["M9", 9.160, 82.160], ["M9", 15.160, 70.160], ["M9", 15.160, 76.160], ["M9", 15.160, 82.160], ["M9", 21.160, 70.160], ["M9", 21.160, 76.160], ["M9", 21.160, 82.160], ["M9", 69.160, 70.160], ["M9", 69.160, 76.160], ["M9", 69.160, 82.160], ["M9", 75.160, 70.160], ["M9", 75.160, 76.160], ["M9", 75.160, 82.160], ["M9", 81.160, 70.160], ["M9", 81.160, 76.160], ["M9", 81.160, 82.160], ["M9", 129.160, 70.160], ["M9", 129.160, 76.160], ["M9", 129.160, 82.160], ["M9", 135.160, 70.160], ["M9", 135.160, 76.160], ["M9", 135.160, 82.160], ["M9", 141.160, 70.160], ["M9", 141.160, 76.160], ["M9", 141.160, 82.160], ["M9", 189.160, 70.160], ["M9", 189.160, 76.160], ["M9", 189.160, 82.160], ["M9", 195.160, 70.160], ["M9", 195.160, 76.160], ["M9", 195.160, 82.160], ["M9", 201.160, 70.160], ["M9", 201.160, 76.160], ["M9", 201.160, 82.160], ["M9", 249.160, 70.160], ["M9", 249.160, 76.160], ["M9", 249.160, 82.160], ["M9", 255.160, 70.160], ["M9", 255.160, 76.160], ["M9", 255.160, 82.160], ["M9", 261.160, 70.160], ["M9", 261.160, 76.160], ["M9", 261.160, 82.160], ["M9", 309.160, 70.160], ["M9", 309.160, 76.160], ["M9", 309.160, 82.160], ["M9", 315.160, 70.160], ["M9", 315.160, 76.160], ["M9", 315.160, 82.160], ["M9", 321.160, 70.160], ["M9", 321.160, 76.160], ["M9", 321.160, 82.160], ["M9", 369.160, 70.160], ["M9", 369.160, 76.160], ["M9", 369.160, 82.160], ["M9", 375.160, 70.160], ["M9", 375.160, 76.160], ["M9", 375.160, 82.160], ["M9", 381.160, 70.160], ["M9", 381.160, 76.160], ["M9", 381.160, 82.160], ["M9", 39.160, 100.160], ["M9", 39.160, 106.160], ["M9", 39.160, 112.160], ["M9", 45.160, 100.160], ["M9", 45.160, 106.160], ["M9", 45.160, 112.160], ["M9", 51.160, 100.160], ["M9", 51.160, 106.160], ["M9", 51.160, 112.160], ["M9", 99.160, 100.160], ["M9", 99.160, 106.160], ["M9", 99.160, 112.160], ["M9", 105.160, 100.160], ["M9", 105.160, 106.160], ["M9", 105.160, 112.160], ["M9", 111.160, 100.160], ["M9", 111.160, 106.160], ["M9", 111.160, 112.160], ["M9", 159.160, 100.160], ["M9", 159.160, 106.160], ["M9", 159.160, 112.160], ["M9", 165.160, 100.160], ["M9", 165.160, 106.160], ["M9", 165.160, 112.160], ["M9", 171.160, 100.160], ["M9", 171.160, 106.160], ["M9", 171.160, 112.160], ["M9", 219.160, 100.160], ["M9", 219.160, 106.160], ["M9", 219.160, 112.160], ["M9", 225.160, 100.160], ["M9", 225.160, 106.160], ["M9", 225.160, 112.160], ["M9", 231.160, 100.160], ["M9", 231.160, 106.160], ["M9", 231.160, 112.160], ["M9", 279.160, 100.160], ["M9", 279.160, 106.160], ["M9", 279.160, 112.160], ["M9", 285.160, 100.160], ["M9", 285.160, 106.160], ["M9", 285.160, 112.160], ["M9", 291.160, 100.160], ["M9", 291.160, 106.160], ["M9", 291.160, 112.160], ["M9", 339.160, 100.160], ["M9", 339.160, 106.160], ["M9", 339.160, 112.160], ["M9", 345.160, 100.160], ["M9", 345.160, 106.160], ["M9", 345.160, 112.160], ["M9", 351.160, 100.160], ["M9", 351.160, 106.160], ["M9", 351.160, 112.160], ["M9", 399.160, 100.160], ["M9", 399.160, 106.160], ["M9", 399.160, 112.160], ["M9", 405.160, 100.160], ["M9", 405.160, 106.160], ["M9", 405.160, 112.160], ["M9", 411.160, 100.160], ["M9", 411.160, 106.160], ["M9", 411.160, 112.160], ["M9", 9.160, 130.160], ["M9", 9.160, 136.160], ["M9", 9.160, 142.160], ["M9", 15.160, 130.160], ["M9", 15.160, 136.160], ["M9", 15.160, 142.160], ["M9", 21.160, 130.160], ["M9", 21.160, 136.160], ["M9", 21.160, 142.160], ["M9", 69.160, 130.160], ["M9", 69.160, 136.160], ["M9", 69.160, 142.160], ["M9", 75.160, 130.160], ["M9", 75.160, 136.160], ["M9", 75.160, 142.160], ["M9", 81.160, 130.160], ["M9", 81.160, 136.160], ["M9", 81.160, 142.160], ["M9", 129.160, 130.160], ["M9", 129.160, 136.160], ["M9", 129.160, 142.160], ["M9", 135.160, 130.160], ["M9", 135.160, 136.160], ["M9", 135.160, 142.160], ["M9", 141.160, 130.160], ["M9", 141.160, 136.160], ["M9", 141.160, 142.160], ["M9", 189.160, 130.160], ["M9", 189.160, 136.160], ["M9", 189.160, 142.160], ["M9", 195.160, 130.160], ["M9", 195.160, 136.160], ["M9", 195.160, 142.160], ["M9", 201.160, 130.160], ["M9", 201.160, 136.160], ["M9", 201.160, 142.160], ["M9", 249.160, 130.160], ["M9", 249.160, 136.160], ["M9", 249.160, 142.160], ["M9", 255.160, 130.160], ["M9", 255.160, 136.160], ["M9", 255.160, 142.160], ["M9", 261.160, 130.160], ["M9", 261.160, 136.160], ["M9", 261.160, 142.160], ["M9", 309.160, 130.160], ["M9", 309.160, 136.160], ["M9", 309.160, 142.160], ["M9", 315.160, 130.160], ["M9", 315.160, 136.160], ["M9", 315.160, 142.160], ["M9", 321.160, 130.160], ["M9", 321.160, 136.160], ["M9", 321.160, 142.160], ["M9", 369.160, 130.160], ["M9", 369.160, 136.160], ["M9", 369.160, 142.160], ["M9", 375.160, 130.160], ["M9", 375.160, 136.160], ["M9", 375.160, 142.160], ["M9", 381.160, 130.160], ["M9", 381.160, 136.160], ["M9", 381.160, 142.160], ["M9", 39.160, 160.160], ["M9", 39.160, 166.160], ["M9", 39.160, 172.160], ["M9", 45.160, 160.160], ["M9", 45.160, 166.160], ["M9", 45.160, 172.160], ["M9", 51.160, 160.160], ["M9", 51.160, 166.160], ["M9", 51.160, 172.160], ["M9", 99.160, 160.160], ["M9", 99.160, 166.160], ["M9", 99.160, 172.160], ["M9", 105.160, 160.160], ["M9", 105.160, 166.160], ["M9", 105.160, 172.160], ["M9", 111.160, 160.160], ["M9", 111.160, 166.160], ["M9", 111.160, 172.160], ["M9", 159.160, 160.160], ["M9", 159.160, 166.160], ["M9", 159.160, 172.160], ["M9", 165.160, 160.160], ["M9", 165.160, 166.160], ["M9", 165.160, 172.160], ["M9", 171.160, 160.160], ["M9", 171.160, 166.160], ["M9", 171.160, 172.160], ["M9", 219.160, 160.160], ["M9", 219.160, 166.160], ["M9", 219.160, 172.160], ["M9", 225.160, 160.160], ["M9", 225.160, 166.160], ["M9", 225.160, 172.160], ["M9", 231.160, 160.160], ["M9", 231.160, 166.160], ["M9", 231.160, 172.160], ["M9", 279.160, 160.160], ["M9", 279.160, 166.160], ["M9", 279.160, 172.160], ["M9", 285.160, 160.160], ["M9", 285.160, 166.160], ["M9", 285.160, 172.160], ["M9", 291.160, 160.160], ["M9", 291.160, 166.160], ["M9", 291.160, 172.160], ["M9", 339.160, 160.160], ["M9", 339.160, 166.160], ["M9", 339.160, 172.160], ["M9", 345.160, 160.160], ["M9", 345.160, 166.160], ["M9", 345.160, 172.160], ["M9", 351.160, 160.160], ["M9", 351.160, 166.160], ["M9", 351.160, 172.160], ["M9", 399.160, 160.160], ["M9", 399.160, 166.160], ["M9", 399.160, 172.160], ["M9", 405.160, 160.160], ["M9", 405.160, 166.160], ["M9", 405.160, 172.160], ["M9", 411.160, 160.160], ["M9", 411.160, 166.160], ["M9", 411.160, 172.160]]
sources.VSS = [["M9", 36.160, 10.160], ["M9", 36.160, 16.160], ["M9", 36.160, 22.160], ["M9", 42.160, 10.160], ["M9", 42.160, 16.160], ["M9", 42.160, 22.160], ["M9", 48.160, 10.160], ["M9", 48.160, 16.160], ["M9", 48.160, 22.160], ["M9", 54.160, 10.160], ["M9", 54.160, 16.160], ["M9", 54.160, 22.160], ["M9", 96.160, 10.160], ["M9", 96.160, 16.160], ["M9", 96.160, 22.160], ["M9", 102.160, 10.160], ["M9", 102.160, 16.160], ["M9", 102.160, 22.160], ["M9", 108.160, 10.160], ["M9", 108.160, 16.160], ["M9", 108.160, 22.160], ["M9", 114.160, 10.160], ["M9", 114.160, 16.160], ["M9", 114.160, 22.160], ["M9", 156.160, 10.160], ["M9", 156.160, 16.160], ["M9", 156.160, 22.160], ["M9", 162.160, 10.160], ["M9", 162.160, 16.160], ["M9", 162.160, 22.160], ["M9", 168.160, 10.160], ["M9", 168.160, 16.160], ["M9", 168.160, 22.160], ["M9", 174.160, 10.160], ["M9", 174.160, 16.160], ["M9", 174.160, 22.160], ["M9", 216.160, 10.160], ["M9", 216.160, 16.160], ["M9", 216.160, 22.160], ["M9", 222.160, 10.160], ["M9", 222.160, 16.160], ["M9", 222.160, 22.160], ["M9", 228.160, 10.160], ["M9", 228.160, 16.160], ["M9", 228.160, 22.160], ["M9", 234.160, 10.160], ["M9", 234.160, 16.160], ["M9", 234.160, 22.160], ["M9", 276.160, 10.160], ["M9", 276.160, 16.160], ["M9", 276.160, 22.160], ["M9", 282.160, 10.160], ["M9", 282.160, 16.160], ["M9", 282.160, 22.160], ["M9", 288.160, 10.160], ["M9", 288.160, 16.160], ["M9", 288.160, 22.160], ["M9", 294.160, 10.160], ["M9", 294.160, 16.160], ["M9", 294.160, 22.160], ["M9", 336.160, 10.160], ["M9", 336.160, 16.160], ["M9", 336.160, 22.160], ["M9", 342.160, 10.160], ["M9", 342.160, 16.160], ["M9", 342.160, 22.160], ["M9", 348.160, 10.160], ["M9", 348.160, 16.160], ["M9", 348.160, 22.160], ["M9", 354.160, 10.160], ["M9", 354.160, 16.160], ["M9", 354.160, 22.160], ["M9", 396.160, 10.160], ["M9", 396.160, 16.160], ["M9", 396.160, 22.160], ["M9", 402.160, 10.160], ["M9", 402.160, 16.160], ["M9", 402.160, 22.160], ["M9", 408.160, 10.160], ["M9", 408.160, 16.160], ["M9", 408.160, 22.160], ["M9", 414.160, 10.160], ["M9", 414.160, 16.160], ["M9", 414.160, 22.160], ["M9", 6.160, 40.160], ["M9", 6.160, 46.160], ["M9", 6.160, 52.160], ["M9", 12.160, 40.160], ["M9", 12.160, 46.160], ["M9", 12.160, 52.160], ["M9", 18.160, 40.160], ["M9", 18.160, 46.160], ["M9", 18.160, 52.160], ["M9", 24.160, 40.160], ["M9", 24.160, 46.160], ["M9", 24.160, 52.160], ["M9", 66.160, 40.160], ["M9", 66.160, 46.160], ["M9", 66.160, 52.160], ["M9", 72.160, 40.160], ["M9", 72.160, 46.160], ["M9", 72.160, 52.160], ["M9", 78.160, 40.160], ["M9", 78.160, 46.160], ["M9", 78.160, 52.160], ["M9", 84.160, 40.160], ["M9", 84.160, 46.160], ["M9", 84.160, 52.160], ["M9", 126.160, 40.160], ["M9", 126.160, 46.160], ["M9", 126.160, 52.160], ["M9", 132.160, 40.160], ["M9", 132.160, 46.160], ["M9", 132.160, 52.160], ["M9", 138.160, 40.160], ["M9", 138.160, 46.160], ["M9", 138.160, 52.160], ["M9", 144.160, 40.160], ["M9", 144.160, 46.160], ["M9", 144.160, 52.160], ["M9", 186.160, 40.160], ["M9", 186.160, 46.160], ["M9", 186.160, 52.160], ["M9", 192.160, 40.160], ["M9", 192.160, 46.160], ["M9", 192.160, 52.160], ["M9", 198.160, 40.160], ["M9", 198.160, 46.160], ["M9", 198.160, 52.160], ["M9", 204.160, 40.160], ["M9", 204.160, 46.160], ["M9", 204.160, 52.160], ["M9", 246.160, 40.160], ["M9", 246.160, 46.160], ["M9", 246.160, 52.160], ["M9", 252.160, 40.160], ["M9", 252.160, 46.160], ["M9", 252.160, 52.160], ["M9", 258.160, 40.160], ["M9", 258.160, 46.160], ["M9", 258.160, 52.160], ["M9", 264.160, 40.160], ["M9", 264.160, 46.160], ["M9", 264.160, 52.160], ["M9", 306.160, 40.160], ["M9", 306.160, 46.160], ["M9", 306.160, 52.160], ["M9", 312.160, 40.160], ["M9", 312.160, 46.160], ["M9", 312.160, 52.160], ["M9", 318.160, 40.160], ["M9", 318.160, 46.160], ["M9", 318.160, 52.160], ["M9", 324.160, 40.160], ["M9", 324.160, 46.160], ["M9", 324.160, 52.160], ["M9", 366.160, 40.160], ["M9", 366.160, 46.160], ["M9", 366.160, 52.160], ["M9", 372.160, 40.160], ["M9", 372.160, 46.160], ["M9", 372.160, 52.160], ["M9", 378.160, 40.160], ["M9", 378.160, 46.160], ["M9", 378.160, 52.160], ["M9", 384.160, 40.160], ["M9", 384.160, 46.160], ["M9", 384.160, 52.160], ["M9", 36.160, 70.160], ["M9", 36.160, 76.160], ["M9", 36.160, 82.160], ["M9", 42.160, 70.160], ["M9", 42.160, 76.160], ["M9", 42.160, 82.160], ["M9", 48.160, 70.160], ["M9", 48.160, 76.160], ["M9", 48.160, 82.160], ["M9", 54.160, 70.160], ["M9", 54.160, 76.160], ["M9", 54.160, 82.160], ["M9", 96.160, 70.160], ["M9", 96.160, 76.160], ["M9", 96.160, 82.160], ["M9", 102.160, 70.160], ["M9", 102.160, 76.160], ["M9", 102.160, 82.160], ["M9", 108.160, 70.160], ["M9", 108.160, 76.160], ["M9", 108.160, 82.160], ["M9", 114.160, 70.160], ["M9", 114.160, 76.160], ["M9", 114.160, 82.160], ["M9", 156.160, 70.160], ["M9", 156.160, 76.160], ["M9", 156.160, 82.160], ["M9", 162.160, 70.160], ["M9", 162.160, 76.160], ["M9", 162.160, 82.160], ["M9", 168.160, 70.160], ["M9", 168.160, 76.160], ["M9", 168.160, 82.160], ["M9", 174.160, 70.160], ["M9", 174.160, 76.160], ["M9", 174.160, 82.160], ["M9", 216.160, 70.160], ["M9", 216.160, 76.160], ["M9", 216.160, 82.160], ["M9", 222.160, 70.160], ["M9", 222.160, 76.160], ["M9", 222.160, 82.160], ["M9", 228.160, 70.160], ["M9", 228.160, 76.160], ["M9", 228.160, 82.160], ["M9", 234.160, 70.160], ["M9", 234.160, 76.160], ["M9", 234.160, 82.160], ["M9", 276.160, 70.160], ["M9", 276.160, 76.160], ["M9", 276.160, 82.160], ["M9", 282.160, 70.160], ["M9", 282.160, 76.160], ["M9", 282.160, 82.160], ["M9", 288.160, 70.160], ["M9", 288.160, 76.160], ["M9", 288.160, 82.160], ["M9", 294.160, 70.160], ["M9", 294.160, 76.160], ["M9", 294.160, 82.160], ["M9", 336.160, 70.160], ["M9", 336.160, 76.160], ["M9", 336.160, 82.160], ["M9", 342.160, 70.160], ["M9", 342.160, 76.160], ["M9", 342.160, 82.160], ["M9", 348.160, 70.160], ["M9", 348.160, 76.160], ["M9", 348.160, 82.160], ["M9", 354.160, 70.160], ["M9", 354.160, 76.160], ["M9", 354.160, 82.160], ["M9", 396.160, 70.160], ["M9", 396.160, 76.160], ["M9", 396.160, 82.160], ["M9", 402.160, 70.160], ["M9", 402.160, 76.160], ["M9", 402.160, 82.160], ["M9", 408.160, 70.160], ["M9", 408.160, 76.160], ["M9", 408.160, 82.160], ["M9", 414.160, 70.160], ["M9", 414.160, 76.160], ["M9", 414.160, 82.160], ["M9", 6.160, 100.160], ["M9", 6.160, 106.160], ["M9", 6.160, 112.160], ["M9", 12.160, 100.160], ["M9", 12.160, 106.160], ["M9", 12.160, 112.160], ["M9", 18.160, 100.160], ["M9", 18.160, 106.160], ["M9", 18.160, 112.160], ["M9", 24.160, 100.160], ["M9", 24.160, 106.160], ["M9", 24.160, 112.160], ["M9", 66.160, 100.160], ["M9", 66.160, 106.160], ["M9", 66.160, 112.160], ["M9", 72.160, 100.160], ["M9", 72.160, 106.160], ["M9", 72.160, 112.160], ["M9", 78.160, 100.160], ["M9", 78.160, 106.160], ["M9", 78.160, 112.160], ["M9", 84.160, 100.160], ["M9", 84.160, 106.160], ["M9", 84.160, 112.160], ["M9", 126.160, 100.160], ["M9", 126.160, 106.160], ["M9", 126.160, 112.160], ["M9", 132.160, 100.160], ["M9", 132.160, 106.160], ["M9", 132.160, 112.160], ["M9", 138.160, 100.160], ["M9", 138.160, 106.160], ["M9", 138.160, 112.160], ["M9", 144.160, 100.160], ["M9", 144.160, 106.160], ["M9", 144.160, 112.160], ["M9", 186.160, 100.160], ["M9", 186.160, 106.160], ["M9", 186.160, 112.160], ["M9", 192.160, 100.160], ["M9", 192.160, 106.160], ["M9", 192.160, 112.160], ["M9", 198.160, 100.160], ["M9", 198.160, 106.160], ["M9", 198.160, 112.160], ["M9", 204.160, 100.160], ["M9", 204.160, 106.160], ["M9", 204.160, 112.160], ["M9", 246.160, 100.160], ["M9", 246.160, 106.160], ["M9", 246.160, 112.160], ["M9", 252.160, 100.160], ["M9", 252.160, 106.160], ["M9", 252.160, 112.160], ["M9", 258.160, 100.160], ["M9", 258.160, 106.160], ["M9", 258.160, 112.160], ["M9", 264.160, 100.160], ["M9", 264.160, 106.160], ["M9", 264.160, 112.160], ["M9", 306.160, 100.160], ["M9", 306.160, 106.160], ["M9", 306.160, 112.160], ["M9", 312.160, 100.160], ["M9", 312.160, 106.160], ["M9", 312.160, 112.160], ["M9", 318.160, 100.160], ["M9", 318.160, 106.160], ["M9", 318.160, 112.160], ["M9", 324.160, 100.160], ["M9", 324.160, 106.160], ["M9", 324.160, 112.160], ["M9", 366.160, 100.160], ["M9", 366.160, 106.160], ["M9", 366.160, 112.160], ["M9", 372.160, 100.160], ["M9", 372.160, 106.160], ["M9", 372.160, 112.160], ["M9", 378.160, 100.160], ["M9", 378.160, 106.160], ["M9", 378.160, 112.160], ["M9", 384.160, 100.160], ["M9", 384.160, 106.160], ["M9", 384.160, 112.160], ["M9", 36.160, 130.160], ["M9", 36.160, 136.160], ["M9", 36.160, 142.160], ["M9", 42.160, 130.160], ["M9", 42.160, 136.160], ["M9", 42.160, 142.160], ["M9", 48.160, 130.160], ["M9", 48.160, 136.160], ["M9", 48.160, 142.160], ["M9", 54.160, 130.160], ["M9", 54.160, 136.160], ["M9", 54.160, 142.160], ["M9", 96.160, 130.160], ["M9", 96.160, 136.160], ["M9", 96.160, 142.160], ["M9", 102.160, 130.160], ["M9", 102.160, 136.160], ["M9", 102.160, 142.160], ["M9", 108.160, 130.160], ["M9", 108.160, 136.160], ["M9", 108.160, 142.160], ["M9", 114.160, 130.160], ["M9", 114.160, 136.160], ["M9", 114.160, 142.160], ["M9", 156.160, 130.160], ["M9", 156.160, 136.160], ["M9", 156.160, 142.160], ["M9", 162.160, 130.160], ["M9", 162.160, 136.160], ["M9", 162.160, 142.160], ["M9", 168.160, 130.160], ["M9", 168.160, 136.160], ["M9", 168.160, 142.160], ["M9", 174.160, 130.160], ["M9", 174.160, 136.160], ["M9", 174.160, 142.160], ["M9", 216.160, 130.160], ["M9", 216.160, 136.160], ["M9", 216.160, 142.160], ["M9", 222.160, 130.160], ["M9", 222.160, 136.160], ["M9", 222.160, 142.160], ["M9", 228.160, 130.160], ["M9", 228.160, 136.160], ["M9", 228.160, 142.160], ["M9", 234.160, 130.160], ["M9", 234.160, 136.160], ["M9", 234.160, 142.160], ["M9", 276.160, 130.160], ["M9", 276.160, 136.160], ["M9", 276.160, 142.160], ["M9", 282.160, 130.160], ["M9", 282.160, 136.160], ["M9", 282.160, 142.160], ["M9", 288.160, 130.160], ["M9", 288.160, 136.160], ["M9", 288.160, 142.160], ["M9", 294.160, 130.160], ["M9", 294.160, 136.160], ["M9", 294.160, 142.160], ["M9", 336.160, 130.160], ["M9", 336.160, 136.160], ["M9", 336.160, 142.160], ["M9", 342.160, 130.160], ["M9", 342.160, 136.160], ["M9", 342.160, 142.160], ["M9", 348.160, 130.160], ["M9", 348.160, 136.160], ["M9", 348.160, 142.160], ["M9", 354.160, 130.160], ["M9", 354.160, 136.160], ["M9", 354.160, 142.160], ["M9", 396.160, 130.160], ["M9", 396.160, 136.160], ["M9", 396.160, 142.160], ["M9", 402.160, 130.160], ["M9", 402.160, 136.160], ["M9", 402.160, 142.160], ["M9", 408.160, 130.160], ["M9", 408.160, 136.160], ["M9", 408.160, 142.160], ["M9", 414.160, 130.160], ["M9", 414.160, 136.160], ["M9", 414.160, 142.160], ["M9", 6.160, 160.160], ["M9", 6.160, 166.160], ["M9", 6.160, 172.160], ["M9", 12.160, 160.160], ["M9", 12.160, 166.160], ["M9", 12.160, 172.160], ["M9", 18.160, 160.160], ["M9", 18.160, 166.160], ["M9", 18.160, 172.160], ["M9", 24.160, 160.160], ["M9", 24.160, 166.160], ["M9", 24.160, 172.160], ["M9", 66.160, 160.160], ["M9", 66.160, 166.160], ["M9", 66.160, 172.160], ["M9", 72.160, 160.160], ["M9", 72.160, 166.160], ["M9", 72.160, 172.160], ["M9", 78.160, 160.160], ["M9", 78.160, 166.160], ["M9", 78.160, 172.160], ["M9", 84.160, 160.160], ["M9", 84.160, 166.160], ["M9", 84.160, 172.160], ["M9", 126.160, 160.160], ["M9", 126.160, 166.160], ["M9", 126.160, 172.160], ["M9", 132.160, 160.160], ["M9", 132.160, 166.160], ["M9", 132.160, 172.160], ["M9", 138.160, 160.160], ["M9", 138.160, 166.160], ["M9", 138.160, 172.160], ["M9", 144.160, 160.160], ["M9", 144.160, 166.160], ["M9", 144.160, 172.160], ["M9", 186.160, 160.160], ["M9", 186.160, 166.160], ["M9", 186.160, 172.160], ["M9", 192.160, 160.160], ["M9", 192.160, 166.160], ["M9", 192.160, 172.160], ["M9", 198.160, 160.160], ["M9", 198.160, 166.160], ["M9", 198.160, 172.160], ["M9", 204.160, 160.160], ["M9", 204.160, 166.160], ["M9", 204.160, 172.160], ["M9", 246.160, 160.160], ["M9", 246.160, 166.160], ["M9", 246.160, 172.160], ["M9", 252.160, 160.160], ["M9", 252.160, 166.160], ["M9", 252.160, 172.160], ["M9", 258.160, 160.160], ["M9", 258.160, 166.160], ["M9", 258.160, 172.160], ["M9", 264.160, 160.160], ["M9", 264.160, 166.160], ["M9", 264.160, 172.160], ["M9", 306.160, 160.160], ["M9", 306.160, 166.160], ["M9", 306.160, 172.160], ["M9", 312.160, 160.160], ["M9", 312.160, 166.160], ["M9", 312.160, 172.160], ["M9", 318.160, 160.160], ["M9", 318.160, 166.160], ["M9", 318.160, 172.160], ["M9", 324.160, 160.160], ["M9", 324.160, 166.160], ["M9", 324.160, 172.160], ["M9", 366.160, 160.160], ["M9", 366.160, 166.160], ["M9", 366.160, 172.160], ["M9", 372.160, 160.160], ["M9", 372.160, 166.160], ["M9", 372.160, 172.160], ["M9", 378.160, 160.160], ["M9", 378.160, 166.160], ["M9", 378.160, 172.160], ["M9", 384.160, 160.160], ["M9", 384.160, 166.160], ["M9", 384.160, 172.160]]
