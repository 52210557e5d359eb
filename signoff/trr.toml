include = "signoff/trr.limits.toml"
design = "designs/trr.json"

[files]
synth = "build/trr/synth/synth.v"
def = "build/trr/detail_place/detail_place.def"

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[macro]]
name = "trr_slice"
lef = "build/trr_slice/abstract/trr_slice.lef"
lib = { slow = "build/trr_slice/abstract/trr_slice_ss.lib", typical = "build/trr_slice/abstract/trr_slice_tt.lib", fast = "build/trr_slice/abstract/trr_slice_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/trr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trr_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets assert asynchronously and release through their own two-stage synchronizer"
