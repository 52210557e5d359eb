include = ["signoff/trr_slice_1g.limits.toml", "signoff/trr_slice_power.toml"]
design = "designs/trr_slice_1g.json"

[files]
synth = "build/trr_slice_1g/synth/synth.v"
def = "build/trr_slice_1g/final/final.def"
gds = "build/trr_slice_1g/final/trr_slice.gds"

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/trr_slice_1g_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trr_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan, stitched by location after global placement and reordered by clock leaf after the clock tree"

# Slice port budgets: every slice port is registered next to its pin, so the top's route takes the rest of the cycle
# The raster ports and tile_ready give the top more, as the grade's flat paths across the slice edge need.
[[timing.port]]
name = ["desc_*", "prm_*"]
modes = ["func"]
input_ns = [0.0, 0.62]
output_ns = [0.0, 0.62]

[[timing.port]]
name = ["tile_ready"]
modes = ["func"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[allow]]
what = "constant_output"
names = ["desc_data[50]", "desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]", "desc_data[56]",
         "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]"]
reason = "descriptor bits [63:50] are defined as 0 by the descriptor format of the interface specification"
