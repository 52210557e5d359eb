include = ["signoff/trr_slice_spare.limits.toml", "signoff/trr_slice_power.toml"]
design = "designs/trr_slice.json"

[files]
synth = "build/trr_slice/synth/synth.v"
def = "build/trr_slice_spare/final/final.def"
gds = "build/trr_slice_spare/final/trr_slice.gds"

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

# Spare cells on release 1.3's routed slice
# Each group's gates and flops have their inputs, scan inputs, enables and clocks on the group's own tie cells and their
# outputs open, so they change no function and no clock tree gains a sink.
[frozen]
start = "build/trr_slice_si/final/final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.4 adds spare groups to release 1.3's slice; the cells under except are the spare flops, which the logic and clock-tree checks count as added registers although their clocks are tied"
# spare flops, written by scripts/frozen_except.tcl
except = [
  "spare_000_flop0", "spare_000_flop1", "spare_001_flop0", "spare_001_flop1", "spare_002_flop0", "spare_002_flop1", "spare_003_flop0", "spare_003_flop1",
  "spare_004_flop0", "spare_004_flop1", "spare_005_flop0", "spare_005_flop1", "spare_006_flop0", "spare_006_flop1", "spare_007_flop0", "spare_007_flop1",
  "spare_008_flop0", "spare_008_flop1", "spare_009_flop0", "spare_009_flop1", "spare_010_flop0", "spare_010_flop1", "spare_011_flop0", "spare_011_flop1",
  "spare_012_flop0", "spare_012_flop1", "spare_013_flop0", "spare_013_flop1", "spare_014_flop0", "spare_014_flop1", "spare_015_flop0", "spare_015_flop1",
  "spare_016_flop0", "spare_016_flop1", "spare_017_flop0", "spare_017_flop1", "spare_018_flop0", "spare_018_flop1", "spare_019_flop0", "spare_019_flop1",
  "spare_020_flop0", "spare_020_flop1", "spare_021_flop0", "spare_021_flop1", "spare_022_flop0", "spare_022_flop1", "spare_023_flop0", "spare_023_flop1",
  "spare_024_flop0", "spare_024_flop1", "spare_025_flop0", "spare_025_flop1", "spare_026_flop0", "spare_026_flop1", "spare_027_flop0", "spare_027_flop1",
]
# end of spare flops

# From the plan of 28 groups of 12 spares and 2 tie cells: 392 cells added, none moved, resized or removed, and the
# 56 tie nets routed with up to two neighbours a group moved for pin access
[[goal]]
figure = "cells_added"
max = 392

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 112
