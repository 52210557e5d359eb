include = ["signoff/trr_slice_lp.limits.toml", "signoff/trr_slice_power.toml"]
design = "designs/trr_slice_lp.json"

[files]
synth = "build/trr_slice_lp_route/synth/synth.v"
def = "build/trr_slice_lp/final/final.def"
gds = "build/trr_slice_lp/final/trr_slice.gds"

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/trr_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trr_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan, stitched by location after global placement and reordered by clock leaf after the clock tree"

# Slice port budgets: every slice port is registered next to its pin, so the top's route takes the rest of the cycle
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]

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

# The low-power revision, built again from RTL with release 1.4's floorplan and pins
[frozen]
start = "build/trr_slice_spare/final/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a chip planned for release 1.5 takes release 1.6 without moving anything, so the revision keeps the ports, pins, pin order and outline of release 1.4's slice, which release 1.5 uses"
