include = "signoff/trr_slice.limits.toml"
design = "designs/trr_slice.json"

[files]
synth = "build/trr_slice/synth/synth.v"
def = "build/trr_slice/final/final.def"
gds = "build/trr_slice/final/trr_slice.gds"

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
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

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

# Feed points where the top's M8 straps land on the slice's M5 straps, so that the drops of both levels add up
[power]
sources.VDD = [
  ["M5", 1.734, 102.608], ["M5", 1.734, 112.608], ["M5", 1.734, 12.608], ["M5", 1.734, 122.608],
  ["M5", 1.734, 132.608], ["M5", 1.734, 142.608], ["M5", 1.734, 2.608], ["M5", 1.734, 22.608],
  ["M5", 1.734, 32.608], ["M5", 1.734, 42.608], ["M5", 1.734, 52.608], ["M5", 1.734, 62.608],
  ["M5", 1.734, 72.608], ["M5", 1.734, 82.608], ["M5", 1.734, 92.608], ["M5", 10.662, 102.608],
  ["M5", 10.662, 112.608], ["M5", 10.662, 12.608], ["M5", 10.662, 122.608], ["M5", 10.662, 132.608],
  ["M5", 10.662, 142.608], ["M5", 10.662, 2.608], ["M5", 10.662, 22.608], ["M5", 10.662, 32.608],
  ["M5", 10.662, 42.608], ["M5", 10.662, 52.608], ["M5", 10.662, 62.608], ["M5", 10.662, 72.608],
  ["M5", 10.662, 82.608], ["M5", 10.662, 92.608], ["M5", 13.638, 102.608], ["M5", 13.638, 112.608],
  ["M5", 13.638, 12.608], ["M5", 13.638, 122.608], ["M5", 13.638, 132.608], ["M5", 13.638, 142.608],
  ["M5", 13.638, 2.608], ["M5", 13.638, 22.608], ["M5", 13.638, 32.608], ["M5", 13.638, 42.608],
  ["M5", 13.638, 52.608], ["M5", 13.638, 62.608], ["M5", 13.638, 72.608], ["M5", 13.638, 82.608],
  ["M5", 13.638, 92.608], ["M5", 16.614, 102.608], ["M5", 16.614, 112.608], ["M5", 16.614, 12.608],
  ["M5", 16.614, 122.608], ["M5", 16.614, 132.608], ["M5", 16.614, 142.608], ["M5", 16.614, 2.608],
  ["M5", 16.614, 22.608], ["M5", 16.614, 32.608], ["M5", 16.614, 42.608], ["M5", 16.614, 52.608],
  ["M5", 16.614, 62.608], ["M5", 16.614, 72.608], ["M5", 16.614, 82.608], ["M5", 16.614, 92.608],
  ["M5", 19.590, 102.608], ["M5", 19.590, 112.608], ["M5", 19.590, 12.608], ["M5", 19.590, 122.608],
  ["M5", 19.590, 132.608], ["M5", 19.590, 142.608], ["M5", 19.590, 2.608], ["M5", 19.590, 22.608],
  ["M5", 19.590, 32.608], ["M5", 19.590, 42.608], ["M5", 19.590, 52.608], ["M5", 19.590, 62.608],
  ["M5", 19.590, 72.608], ["M5", 19.590, 82.608], ["M5", 19.590, 92.608], ["M5", 22.566, 102.608],
  ["M5", 22.566, 112.608], ["M5", 22.566, 12.608], ["M5", 22.566, 122.608], ["M5", 22.566, 132.608],
  ["M5", 22.566, 142.608], ["M5", 22.566, 2.608], ["M5", 22.566, 22.608], ["M5", 22.566, 32.608],
  ["M5", 22.566, 42.608], ["M5", 22.566, 52.608], ["M5", 22.566, 62.608], ["M5", 22.566, 72.608],
  ["M5", 22.566, 82.608], ["M5", 22.566, 92.608], ["M5", 25.542, 102.608], ["M5", 25.542, 112.608],
  ["M5", 25.542, 12.608], ["M5", 25.542, 122.608], ["M5", 25.542, 132.608], ["M5", 25.542, 142.608],
  ["M5", 25.542, 2.608], ["M5", 25.542, 22.608], ["M5", 25.542, 32.608], ["M5", 25.542, 42.608],
  ["M5", 25.542, 52.608], ["M5", 25.542, 62.608], ["M5", 25.542, 72.608], ["M5", 25.542, 82.608],
  ["M5", 25.542, 92.608], ["M5", 28.518, 102.608], ["M5", 28.518, 112.608], ["M5", 28.518, 12.608],
  ["M5", 28.518, 122.608], ["M5", 28.518, 132.608], ["M5", 28.518, 142.608], ["M5", 28.518, 2.608],
  ["M5", 28.518, 22.608], ["M5", 28.518, 32.608], ["M5", 28.518, 42.608], ["M5", 28.518, 52.608],
  ["M5", 28.518, 62.608], ["M5", 28.518, 72.608], ["M5", 28.518, 82.608], ["M5", 28.518, 92.608],
  ["M5", 31.494, 102.608], ["M5", 31.494, 112.608], ["M5", 31.494, 12.608], ["M5", 31.494, 122.608],
  ["M5", 31.494, 132.608], ["M5", 31.494, 142.608], ["M5", 31.494, 2.608], ["M5", 31.494, 22.608],
  ["M5", 31.494, 32.608], ["M5", 31.494, 42.608], ["M5", 31.494, 52.608], ["M5", 31.494, 62.608],
  ["M5", 31.494, 72.608], ["M5", 31.494, 82.608], ["M5", 31.494, 92.608], ["M5", 34.470, 102.608],
  ["M5", 34.470, 112.608], ["M5", 34.470, 12.608], ["M5", 34.470, 122.608], ["M5", 34.470, 132.608],
  ["M5", 34.470, 142.608], ["M5", 34.470, 2.608], ["M5", 34.470, 22.608], ["M5", 34.470, 32.608],
  ["M5", 34.470, 42.608], ["M5", 34.470, 52.608], ["M5", 34.470, 62.608], ["M5", 34.470, 72.608],
  ["M5", 34.470, 82.608], ["M5", 34.470, 92.608], ["M5", 37.446, 102.608], ["M5", 37.446, 112.608],
  ["M5", 37.446, 12.608], ["M5", 37.446, 122.608], ["M5", 37.446, 132.608], ["M5", 37.446, 142.608],
  ["M5", 37.446, 2.608], ["M5", 37.446, 22.608], ["M5", 37.446, 32.608], ["M5", 37.446, 42.608],
  ["M5", 37.446, 52.608], ["M5", 37.446, 62.608], ["M5", 37.446, 72.608], ["M5", 37.446, 82.608],
  ["M5", 37.446, 92.608], ["M5", 4.710, 102.608], ["M5", 4.710, 112.608], ["M5", 4.710, 12.608],
  ["M5", 4.710, 122.608], ["M5", 4.710, 132.608], ["M5", 4.710, 142.608], ["M5", 4.710, 2.608],
  ["M5", 4.710, 22.608], ["M5", 4.710, 32.608], ["M5", 4.710, 42.608], ["M5", 4.710, 52.608],
  ["M5", 4.710, 62.608], ["M5", 4.710, 72.608], ["M5", 4.710, 82.608], ["M5", 4.710, 92.608],
  ["M5", 40.422, 102.608], ["M5", 40.422, 112.608], ["M5", 40.422, 12.608], ["M5", 40.422, 122.608],
  ["M5", 40.422, 132.608], ["M5", 40.422, 142.608], ["M5", 40.422, 2.608], ["M5", 40.422, 22.608],
  ["M5", 40.422, 32.608], ["M5", 40.422, 42.608], ["M5", 40.422, 52.608], ["M5", 40.422, 62.608],
  ["M5", 40.422, 72.608], ["M5", 40.422, 82.608], ["M5", 40.422, 92.608], ["M5", 43.398, 102.608],
  ["M5", 43.398, 112.608], ["M5", 43.398, 12.608], ["M5", 43.398, 122.608], ["M5", 43.398, 132.608],
  ["M5", 43.398, 142.608], ["M5", 43.398, 2.608], ["M5", 43.398, 22.608], ["M5", 43.398, 32.608],
  ["M5", 43.398, 42.608], ["M5", 43.398, 52.608], ["M5", 43.398, 62.608], ["M5", 43.398, 72.608],
  ["M5", 43.398, 82.608], ["M5", 43.398, 92.608], ["M5", 46.374, 102.608], ["M5", 46.374, 112.608],
  ["M5", 46.374, 12.608], ["M5", 46.374, 122.608], ["M5", 46.374, 132.608], ["M5", 46.374, 142.608],
  ["M5", 46.374, 2.608], ["M5", 46.374, 22.608], ["M5", 46.374, 32.608], ["M5", 46.374, 42.608],
  ["M5", 46.374, 52.608], ["M5", 46.374, 62.608], ["M5", 46.374, 72.608], ["M5", 46.374, 82.608],
  ["M5", 46.374, 92.608], ["M5", 49.350, 102.608], ["M5", 49.350, 112.608], ["M5", 49.350, 12.608],
  ["M5", 49.350, 122.608], ["M5", 49.350, 132.608], ["M5", 49.350, 142.608], ["M5", 49.350, 2.608],
  ["M5", 49.350, 22.608], ["M5", 49.350, 32.608], ["M5", 49.350, 42.608], ["M5", 49.350, 52.608],
  ["M5", 49.350, 62.608], ["M5", 49.350, 72.608], ["M5", 49.350, 82.608], ["M5", 49.350, 92.608],
  ["M5", 52.326, 102.608], ["M5", 52.326, 112.608], ["M5", 52.326, 12.608], ["M5", 52.326, 122.608],
  ["M5", 52.326, 132.608], ["M5", 52.326, 142.608], ["M5", 52.326, 2.608], ["M5", 52.326, 22.608],
  ["M5", 52.326, 32.608], ["M5", 52.326, 42.608], ["M5", 52.326, 52.608], ["M5", 52.326, 62.608],
  ["M5", 52.326, 72.608], ["M5", 52.326, 82.608], ["M5", 52.326, 92.608], ["M5", 55.302, 102.608],
  ["M5", 55.302, 112.608], ["M5", 55.302, 12.608], ["M5", 55.302, 122.608], ["M5", 55.302, 132.608],
  ["M5", 55.302, 142.608], ["M5", 55.302, 2.608], ["M5", 55.302, 22.608], ["M5", 55.302, 32.608],
  ["M5", 55.302, 42.608], ["M5", 55.302, 52.608], ["M5", 55.302, 62.608], ["M5", 55.302, 72.608],
  ["M5", 55.302, 82.608], ["M5", 55.302, 92.608], ["M5", 58.278, 102.608], ["M5", 58.278, 112.608],
  ["M5", 58.278, 12.608], ["M5", 58.278, 122.608], ["M5", 58.278, 132.608], ["M5", 58.278, 142.608],
  ["M5", 58.278, 2.608], ["M5", 58.278, 22.608], ["M5", 58.278, 32.608], ["M5", 58.278, 42.608],
  ["M5", 58.278, 52.608], ["M5", 58.278, 62.608], ["M5", 58.278, 72.608], ["M5", 58.278, 82.608],
  ["M5", 58.278, 92.608], ["M5", 61.254, 102.608], ["M5", 61.254, 112.608], ["M5", 61.254, 12.608],
  ["M5", 61.254, 122.608], ["M5", 61.254, 132.608], ["M5", 61.254, 142.608], ["M5", 61.254, 2.608],
  ["M5", 61.254, 22.608], ["M5", 61.254, 32.608], ["M5", 61.254, 42.608], ["M5", 61.254, 52.608],
  ["M5", 61.254, 62.608], ["M5", 61.254, 72.608], ["M5", 61.254, 82.608], ["M5", 61.254, 92.608],
  ["M5", 64.230, 102.608], ["M5", 64.230, 112.608], ["M5", 64.230, 12.608], ["M5", 64.230, 122.608],
  ["M5", 64.230, 132.608], ["M5", 64.230, 142.608], ["M5", 64.230, 2.608], ["M5", 64.230, 22.608],
  ["M5", 64.230, 32.608], ["M5", 64.230, 42.608], ["M5", 64.230, 52.608], ["M5", 64.230, 62.608],
  ["M5", 64.230, 72.608], ["M5", 64.230, 82.608], ["M5", 64.230, 92.608], ["M5", 67.206, 102.608],
  ["M5", 67.206, 112.608], ["M5", 67.206, 12.608], ["M5", 67.206, 122.608], ["M5", 67.206, 132.608],
  ["M5", 67.206, 142.608], ["M5", 67.206, 2.608], ["M5", 67.206, 22.608], ["M5", 67.206, 32.608],
  ["M5", 67.206, 42.608], ["M5", 67.206, 52.608], ["M5", 67.206, 62.608], ["M5", 67.206, 72.608],
  ["M5", 67.206, 82.608], ["M5", 67.206, 92.608], ["M5", 7.686, 102.608], ["M5", 7.686, 112.608],
  ["M5", 7.686, 12.608], ["M5", 7.686, 122.608], ["M5", 7.686, 132.608], ["M5", 7.686, 142.608],
  ["M5", 7.686, 2.608], ["M5", 7.686, 22.608], ["M5", 7.686, 32.608], ["M5", 7.686, 42.608],
  ["M5", 7.686, 52.608], ["M5", 7.686, 62.608], ["M5", 7.686, 72.608], ["M5", 7.686, 82.608],
  ["M5", 7.686, 92.608], ["M5", 70.182, 102.608], ["M5", 70.182, 112.608], ["M5", 70.182, 12.608],
  ["M5", 70.182, 122.608], ["M5", 70.182, 132.608], ["M5", 70.182, 142.608], ["M5", 70.182, 2.608],
  ["M5", 70.182, 22.608], ["M5", 70.182, 32.608], ["M5", 70.182, 42.608], ["M5", 70.182, 52.608],
  ["M5", 70.182, 62.608], ["M5", 70.182, 72.608], ["M5", 70.182, 82.608], ["M5", 70.182, 92.608],
  ["M5", 73.158, 102.608], ["M5", 73.158, 112.608], ["M5", 73.158, 12.608], ["M5", 73.158, 122.608],
  ["M5", 73.158, 132.608], ["M5", 73.158, 142.608], ["M5", 73.158, 2.608], ["M5", 73.158, 22.608],
  ["M5", 73.158, 32.608], ["M5", 73.158, 42.608], ["M5", 73.158, 52.608], ["M5", 73.158, 62.608],
  ["M5", 73.158, 72.608], ["M5", 73.158, 82.608], ["M5", 73.158, 92.608], ["M5", 76.134, 102.608],
  ["M5", 76.134, 112.608], ["M5", 76.134, 12.608], ["M5", 76.134, 122.608], ["M5", 76.134, 132.608],
  ["M5", 76.134, 142.608], ["M5", 76.134, 2.608], ["M5", 76.134, 22.608], ["M5", 76.134, 32.608],
  ["M5", 76.134, 42.608], ["M5", 76.134, 52.608], ["M5", 76.134, 62.608], ["M5", 76.134, 72.608],
  ["M5", 76.134, 82.608], ["M5", 76.134, 92.608], ["M5", 79.110, 102.608], ["M5", 79.110, 112.608],
  ["M5", 79.110, 12.608], ["M5", 79.110, 122.608], ["M5", 79.110, 132.608], ["M5", 79.110, 142.608],
  ["M5", 79.110, 2.608], ["M5", 79.110, 22.608], ["M5", 79.110, 32.608], ["M5", 79.110, 42.608],
  ["M5", 79.110, 52.608], ["M5", 79.110, 62.608], ["M5", 79.110, 72.608], ["M5", 79.110, 82.608],
  ["M5", 79.110, 92.608], ["M5", 82.086, 102.608], ["M5", 82.086, 112.608], ["M5", 82.086, 12.608],
  ["M5", 82.086, 122.608], ["M5", 82.086, 132.608], ["M5", 82.086, 142.608], ["M5", 82.086, 2.608],
  ["M5", 82.086, 22.608], ["M5", 82.086, 32.608], ["M5", 82.086, 42.608], ["M5", 82.086, 52.608],
  ["M5", 82.086, 62.608], ["M5", 82.086, 72.608], ["M5", 82.086, 82.608], ["M5", 82.086, 92.608],
  ["M5", 85.062, 102.608], ["M5", 85.062, 112.608], ["M5", 85.062, 12.608], ["M5", 85.062, 122.608],
  ["M5", 85.062, 132.608], ["M5", 85.062, 142.608], ["M5", 85.062, 2.608], ["M5", 85.062, 22.608],
  ["M5", 85.062, 32.608], ["M5", 85.062, 42.608], ["M5", 85.062, 52.608], ["M5", 85.062, 62.608],
  ["M5", 85.062, 72.608], ["M5", 85.062, 82.608], ["M5", 85.062, 92.608], ["M5", 88.038, 102.608],
  ["M5", 88.038, 112.608], ["M5", 88.038, 12.608], ["M5", 88.038, 122.608], ["M5", 88.038, 132.608],
  ["M5", 88.038, 142.608], ["M5", 88.038, 2.608], ["M5", 88.038, 22.608], ["M5", 88.038, 32.608],
  ["M5", 88.038, 42.608], ["M5", 88.038, 52.608], ["M5", 88.038, 62.608], ["M5", 88.038, 72.608],
  ["M5", 88.038, 82.608], ["M5", 88.038, 92.608], ["M5", 91.014, 102.608], ["M5", 91.014, 112.608],
  ["M5", 91.014, 12.608], ["M5", 91.014, 122.608], ["M5", 91.014, 132.608], ["M5", 91.014, 142.608],
  ["M5", 91.014, 2.608], ["M5", 91.014, 22.608], ["M5", 91.014, 32.608], ["M5", 91.014, 42.608],
  ["M5", 91.014, 52.608], ["M5", 91.014, 62.608], ["M5", 91.014, 72.608], ["M5", 91.014, 82.608],
  ["M5", 91.014, 92.608]
]
sources.VSS = [
  ["M5", 1.542, 0.400], ["M5", 1.542, 10.008], ["M5", 1.542, 100.008], ["M5", 1.542, 110.008],
  ["M5", 1.542, 120.008], ["M5", 1.542, 130.008], ["M5", 1.542, 140.008], ["M5", 1.542, 20.008],
  ["M5", 1.542, 30.008], ["M5", 1.542, 40.008], ["M5", 1.542, 50.008], ["M5", 1.542, 60.008],
  ["M5", 1.542, 70.008], ["M5", 1.542, 80.008], ["M5", 1.542, 90.008], ["M5", 10.470, 0.400],
  ["M5", 10.470, 10.008], ["M5", 10.470, 100.008], ["M5", 10.470, 110.008], ["M5", 10.470, 120.008],
  ["M5", 10.470, 130.008], ["M5", 10.470, 140.008], ["M5", 10.470, 20.008], ["M5", 10.470, 30.008],
  ["M5", 10.470, 40.008], ["M5", 10.470, 50.008], ["M5", 10.470, 60.008], ["M5", 10.470, 70.008],
  ["M5", 10.470, 80.008], ["M5", 10.470, 90.008], ["M5", 13.446, 0.400], ["M5", 13.446, 10.008],
  ["M5", 13.446, 100.008], ["M5", 13.446, 110.008], ["M5", 13.446, 120.008], ["M5", 13.446, 130.008],
  ["M5", 13.446, 140.008], ["M5", 13.446, 20.008], ["M5", 13.446, 30.008], ["M5", 13.446, 40.008],
  ["M5", 13.446, 50.008], ["M5", 13.446, 60.008], ["M5", 13.446, 70.008], ["M5", 13.446, 80.008],
  ["M5", 13.446, 90.008], ["M5", 16.422, 0.400], ["M5", 16.422, 10.008], ["M5", 16.422, 100.008],
  ["M5", 16.422, 110.008], ["M5", 16.422, 120.008], ["M5", 16.422, 130.008], ["M5", 16.422, 140.008],
  ["M5", 16.422, 20.008], ["M5", 16.422, 30.008], ["M5", 16.422, 40.008], ["M5", 16.422, 50.008],
  ["M5", 16.422, 60.008], ["M5", 16.422, 70.008], ["M5", 16.422, 80.008], ["M5", 16.422, 90.008],
  ["M5", 19.398, 0.393], ["M5", 19.398, 10.008], ["M5", 19.398, 100.008], ["M5", 19.398, 110.008],
  ["M5", 19.398, 120.008], ["M5", 19.398, 130.008], ["M5", 19.398, 140.008], ["M5", 19.398, 20.008],
  ["M5", 19.398, 30.008], ["M5", 19.398, 40.008], ["M5", 19.398, 50.008], ["M5", 19.398, 60.008],
  ["M5", 19.398, 70.008], ["M5", 19.398, 80.008], ["M5", 19.398, 90.008], ["M5", 22.374, 0.393],
  ["M5", 22.374, 10.008], ["M5", 22.374, 100.008], ["M5", 22.374, 110.008], ["M5", 22.374, 120.008],
  ["M5", 22.374, 130.008], ["M5", 22.374, 140.008], ["M5", 22.374, 20.008], ["M5", 22.374, 30.008],
  ["M5", 22.374, 40.008], ["M5", 22.374, 50.008], ["M5", 22.374, 60.008], ["M5", 22.374, 70.008],
  ["M5", 22.374, 80.008], ["M5", 22.374, 90.008], ["M5", 25.350, 0.393], ["M5", 25.350, 10.008],
  ["M5", 25.350, 100.008], ["M5", 25.350, 110.008], ["M5", 25.350, 120.008], ["M5", 25.350, 130.008],
  ["M5", 25.350, 140.008], ["M5", 25.350, 20.008], ["M5", 25.350, 30.008], ["M5", 25.350, 40.008],
  ["M5", 25.350, 50.008], ["M5", 25.350, 60.008], ["M5", 25.350, 70.008], ["M5", 25.350, 80.008],
  ["M5", 25.350, 90.008], ["M5", 28.326, 0.393], ["M5", 28.326, 10.008], ["M5", 28.326, 100.008],
  ["M5", 28.326, 110.008], ["M5", 28.326, 120.008], ["M5", 28.326, 130.008], ["M5", 28.326, 140.008],
  ["M5", 28.326, 20.008], ["M5", 28.326, 30.008], ["M5", 28.326, 40.008], ["M5", 28.326, 50.008],
  ["M5", 28.326, 60.008], ["M5", 28.326, 70.008], ["M5", 28.326, 80.008], ["M5", 28.326, 90.008],
  ["M5", 31.302, 0.393], ["M5", 31.302, 10.008], ["M5", 31.302, 100.008], ["M5", 31.302, 110.008],
  ["M5", 31.302, 120.008], ["M5", 31.302, 130.008], ["M5", 31.302, 140.008], ["M5", 31.302, 20.008],
  ["M5", 31.302, 30.008], ["M5", 31.302, 40.008], ["M5", 31.302, 50.008], ["M5", 31.302, 60.008],
  ["M5", 31.302, 70.008], ["M5", 31.302, 80.008], ["M5", 31.302, 90.008], ["M5", 34.278, 0.393],
  ["M5", 34.278, 10.008], ["M5", 34.278, 100.008], ["M5", 34.278, 110.008], ["M5", 34.278, 120.008],
  ["M5", 34.278, 130.008], ["M5", 34.278, 140.008], ["M5", 34.278, 20.008], ["M5", 34.278, 30.008],
  ["M5", 34.278, 40.008], ["M5", 34.278, 50.008], ["M5", 34.278, 60.008], ["M5", 34.278, 70.008],
  ["M5", 34.278, 80.008], ["M5", 34.278, 90.008], ["M5", 37.254, 0.393], ["M5", 37.254, 10.008],
  ["M5", 37.254, 100.008], ["M5", 37.254, 110.008], ["M5", 37.254, 120.008], ["M5", 37.254, 130.008],
  ["M5", 37.254, 140.008], ["M5", 37.254, 20.008], ["M5", 37.254, 30.008], ["M5", 37.254, 40.008],
  ["M5", 37.254, 50.008], ["M5", 37.254, 60.008], ["M5", 37.254, 70.008], ["M5", 37.254, 80.008],
  ["M5", 37.254, 90.008], ["M5", 4.518, 0.400], ["M5", 4.518, 10.008], ["M5", 4.518, 100.008],
  ["M5", 4.518, 110.008], ["M5", 4.518, 120.008], ["M5", 4.518, 130.008], ["M5", 4.518, 140.008],
  ["M5", 4.518, 20.008], ["M5", 4.518, 30.008], ["M5", 4.518, 40.008], ["M5", 4.518, 50.008],
  ["M5", 4.518, 60.008], ["M5", 4.518, 70.008], ["M5", 4.518, 80.008], ["M5", 4.518, 90.008],
  ["M5", 40.230, 0.393], ["M5", 40.230, 10.008], ["M5", 40.230, 100.008], ["M5", 40.230, 110.008],
  ["M5", 40.230, 120.008], ["M5", 40.230, 130.008], ["M5", 40.230, 140.008], ["M5", 40.230, 20.008],
  ["M5", 40.230, 30.008], ["M5", 40.230, 40.008], ["M5", 40.230, 50.008], ["M5", 40.230, 60.008],
  ["M5", 40.230, 70.008], ["M5", 40.230, 80.008], ["M5", 40.230, 90.008], ["M5", 43.206, 0.393],
  ["M5", 43.206, 10.008], ["M5", 43.206, 100.008], ["M5", 43.206, 110.008], ["M5", 43.206, 120.008],
  ["M5", 43.206, 130.008], ["M5", 43.206, 140.008], ["M5", 43.206, 20.008], ["M5", 43.206, 30.008],
  ["M5", 43.206, 40.008], ["M5", 43.206, 50.008], ["M5", 43.206, 60.008], ["M5", 43.206, 70.008],
  ["M5", 43.206, 80.008], ["M5", 43.206, 90.008], ["M5", 46.182, 0.393], ["M5", 46.182, 10.008],
  ["M5", 46.182, 100.008], ["M5", 46.182, 110.008], ["M5", 46.182, 120.008], ["M5", 46.182, 130.008],
  ["M5", 46.182, 140.008], ["M5", 46.182, 20.008], ["M5", 46.182, 30.008], ["M5", 46.182, 40.008],
  ["M5", 46.182, 50.008], ["M5", 46.182, 60.008], ["M5", 46.182, 70.008], ["M5", 46.182, 80.008],
  ["M5", 46.182, 90.008], ["M5", 49.158, 0.393], ["M5", 49.158, 10.008], ["M5", 49.158, 100.008],
  ["M5", 49.158, 110.008], ["M5", 49.158, 120.008], ["M5", 49.158, 130.008], ["M5", 49.158, 140.008],
  ["M5", 49.158, 20.008], ["M5", 49.158, 30.008], ["M5", 49.158, 40.008], ["M5", 49.158, 50.008],
  ["M5", 49.158, 60.008], ["M5", 49.158, 70.008], ["M5", 49.158, 80.008], ["M5", 49.158, 90.008],
  ["M5", 52.134, 0.393], ["M5", 52.134, 10.008], ["M5", 52.134, 100.008], ["M5", 52.134, 110.008],
  ["M5", 52.134, 120.008], ["M5", 52.134, 130.008], ["M5", 52.134, 140.008], ["M5", 52.134, 20.008],
  ["M5", 52.134, 30.008], ["M5", 52.134, 40.008], ["M5", 52.134, 50.008], ["M5", 52.134, 60.008],
  ["M5", 52.134, 70.008], ["M5", 52.134, 80.008], ["M5", 52.134, 90.008], ["M5", 55.110, 0.393],
  ["M5", 55.110, 10.008], ["M5", 55.110, 100.008], ["M5", 55.110, 110.008], ["M5", 55.110, 120.008],
  ["M5", 55.110, 130.008], ["M5", 55.110, 140.008], ["M5", 55.110, 20.008], ["M5", 55.110, 30.008],
  ["M5", 55.110, 40.008], ["M5", 55.110, 50.008], ["M5", 55.110, 60.008], ["M5", 55.110, 70.008],
  ["M5", 55.110, 80.008], ["M5", 55.110, 90.008], ["M5", 58.086, 0.393], ["M5", 58.086, 10.008],
  ["M5", 58.086, 100.008], ["M5", 58.086, 110.008], ["M5", 58.086, 120.008], ["M5", 58.086, 130.008],
  ["M5", 58.086, 140.008], ["M5", 58.086, 20.008], ["M5", 58.086, 30.008], ["M5", 58.086, 40.008],
  ["M5", 58.086, 50.008], ["M5", 58.086, 60.008], ["M5", 58.086, 70.008], ["M5", 58.086, 80.008],
  ["M5", 58.086, 90.008], ["M5", 61.062, 0.393], ["M5", 61.062, 10.008], ["M5", 61.062, 100.008],
  ["M5", 61.062, 110.008], ["M5", 61.062, 120.008], ["M5", 61.062, 130.008], ["M5", 61.062, 140.008],
  ["M5", 61.062, 20.008], ["M5", 61.062, 30.008], ["M5", 61.062, 40.008], ["M5", 61.062, 50.008],
  ["M5", 61.062, 60.008], ["M5", 61.062, 70.008], ["M5", 61.062, 80.008], ["M5", 61.062, 90.008],
  ["M5", 64.038, 0.393], ["M5", 64.038, 10.008], ["M5", 64.038, 100.008], ["M5", 64.038, 110.008],
  ["M5", 64.038, 120.008], ["M5", 64.038, 130.008], ["M5", 64.038, 140.008], ["M5", 64.038, 20.008],
  ["M5", 64.038, 30.008], ["M5", 64.038, 40.008], ["M5", 64.038, 50.008], ["M5", 64.038, 60.008],
  ["M5", 64.038, 70.008], ["M5", 64.038, 80.008], ["M5", 64.038, 90.008], ["M5", 67.014, 0.393],
  ["M5", 67.014, 10.008], ["M5", 67.014, 100.008], ["M5", 67.014, 110.008], ["M5", 67.014, 120.008],
  ["M5", 67.014, 130.008], ["M5", 67.014, 140.008], ["M5", 67.014, 20.008], ["M5", 67.014, 30.008],
  ["M5", 67.014, 40.008], ["M5", 67.014, 50.008], ["M5", 67.014, 60.008], ["M5", 67.014, 70.008],
  ["M5", 67.014, 80.008], ["M5", 67.014, 90.008], ["M5", 69.990, 0.393], ["M5", 69.990, 10.008],
  ["M5", 69.990, 100.008], ["M5", 69.990, 110.008], ["M5", 69.990, 120.008], ["M5", 69.990, 130.008],
  ["M5", 69.990, 140.008], ["M5", 69.990, 20.008], ["M5", 69.990, 30.008], ["M5", 69.990, 40.008],
  ["M5", 69.990, 50.008], ["M5", 69.990, 60.008], ["M5", 69.990, 70.008], ["M5", 69.990, 80.008],
  ["M5", 69.990, 90.008], ["M5", 7.494, 0.400], ["M5", 7.494, 10.008], ["M5", 7.494, 100.008],
  ["M5", 7.494, 110.008], ["M5", 7.494, 120.008], ["M5", 7.494, 130.008], ["M5", 7.494, 140.008],
  ["M5", 7.494, 20.008], ["M5", 7.494, 30.008], ["M5", 7.494, 40.008], ["M5", 7.494, 50.008],
  ["M5", 7.494, 60.008], ["M5", 7.494, 70.008], ["M5", 7.494, 80.008], ["M5", 7.494, 90.008],
  ["M5", 72.966, 0.393], ["M5", 72.966, 10.008], ["M5", 72.966, 100.008], ["M5", 72.966, 110.008],
  ["M5", 72.966, 120.008], ["M5", 72.966, 130.008], ["M5", 72.966, 140.008], ["M5", 72.966, 20.008],
  ["M5", 72.966, 30.008], ["M5", 72.966, 40.008], ["M5", 72.966, 50.008], ["M5", 72.966, 60.008],
  ["M5", 72.966, 70.008], ["M5", 72.966, 80.008], ["M5", 72.966, 90.008], ["M5", 75.942, 0.400],
  ["M5", 75.942, 10.008], ["M5", 75.942, 100.008], ["M5", 75.942, 110.008], ["M5", 75.942, 120.008],
  ["M5", 75.942, 130.008], ["M5", 75.942, 140.008], ["M5", 75.942, 20.008], ["M5", 75.942, 30.008],
  ["M5", 75.942, 40.008], ["M5", 75.942, 50.008], ["M5", 75.942, 60.008], ["M5", 75.942, 70.008],
  ["M5", 75.942, 80.008], ["M5", 75.942, 90.008], ["M5", 78.918, 0.400], ["M5", 78.918, 10.008],
  ["M5", 78.918, 100.008], ["M5", 78.918, 110.008], ["M5", 78.918, 120.008], ["M5", 78.918, 130.008],
  ["M5", 78.918, 140.008], ["M5", 78.918, 20.008], ["M5", 78.918, 30.008], ["M5", 78.918, 40.008],
  ["M5", 78.918, 50.008], ["M5", 78.918, 60.008], ["M5", 78.918, 70.008], ["M5", 78.918, 80.008],
  ["M5", 78.918, 90.008], ["M5", 81.894, 0.400], ["M5", 81.894, 10.008], ["M5", 81.894, 100.008],
  ["M5", 81.894, 110.008], ["M5", 81.894, 120.008], ["M5", 81.894, 130.008], ["M5", 81.894, 140.008],
  ["M5", 81.894, 20.008], ["M5", 81.894, 30.008], ["M5", 81.894, 40.008], ["M5", 81.894, 50.008],
  ["M5", 81.894, 60.008], ["M5", 81.894, 70.008], ["M5", 81.894, 80.008], ["M5", 81.894, 90.008],
  ["M5", 84.870, 0.400], ["M5", 84.870, 10.008], ["M5", 84.870, 100.008], ["M5", 84.870, 110.008],
  ["M5", 84.870, 120.008], ["M5", 84.870, 130.008], ["M5", 84.870, 140.008], ["M5", 84.870, 20.008],
  ["M5", 84.870, 30.008], ["M5", 84.870, 40.008], ["M5", 84.870, 50.008], ["M5", 84.870, 60.008],
  ["M5", 84.870, 70.008], ["M5", 84.870, 80.008], ["M5", 84.870, 90.008], ["M5", 87.846, 0.400],
  ["M5", 87.846, 10.008], ["M5", 87.846, 100.008], ["M5", 87.846, 110.008], ["M5", 87.846, 120.008],
  ["M5", 87.846, 130.008], ["M5", 87.846, 140.008], ["M5", 87.846, 20.008], ["M5", 87.846, 30.008],
  ["M5", 87.846, 40.008], ["M5", 87.846, 50.008], ["M5", 87.846, 60.008], ["M5", 87.846, 70.008],
  ["M5", 87.846, 80.008], ["M5", 87.846, 90.008], ["M5", 90.822, 0.400], ["M5", 90.822, 10.008],
  ["M5", 90.822, 100.008], ["M5", 90.822, 110.008], ["M5", 90.822, 120.008], ["M5", 90.822, 130.008],
  ["M5", 90.822, 140.008], ["M5", 90.822, 20.008], ["M5", 90.822, 30.008], ["M5", 90.822, 40.008],
  ["M5", 90.822, 50.008], ["M5", 90.822, 60.008], ["M5", 90.822, 70.008], ["M5", 90.822, 80.008],
  ["M5", 90.822, 90.008]
]
