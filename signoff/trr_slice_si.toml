include = ["signoff/trr_slice_si.limits.toml", "signoff/trr_slice_power.toml"]
design = "designs/trr_slice.json"

[files]
synth = "build/trr_slice/synth/synth.v"
def = "build/trr_slice_si/final/final.def"
gds = "build/trr_slice_si/final/trr_slice.gds"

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

# The crosstalk repair on the released slice's routed layout
# It adds delay cells at hold ends and buffers or upsizes weak drivers of long late nets, and changes no function.
[frozen]
start = "build/trr_slice/final/final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.3 repairs the released slice's coupling-aware timing; the cells under except are start cells that the repair moved or removed, which it lists"
# removed and moved cells, written by scripts/frozen_except.tcl
except = [
]
# end of removed and moved cells

# Bounds from the culprit list of 60 hold ends and no setup end under 0 ps with coupling, derived in the run record
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_resized"
max = 10

[[goal]]
figure = "cells_moved"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 500
