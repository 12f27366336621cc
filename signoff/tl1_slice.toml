# Sign-off configuration of the slice, as built by the flow in flow/

include = "signoff/tl1_slice.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# Macros: the kit's views, with the project's own behavioural models
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# Power feed: the VDD and VSS bumps of the 50 um checkerboard, each on its own M9 strap
[power]
sources.VDD = [
    ["M9", 15.016, 28.520],
    ["M9", 115.016, 28.520],
    ["M9", 65.016, 78.520],
    ["M9", 165.016, 78.520],
    ["M9", 15.016, 128.520],
    ["M9", 115.016, 128.520],
    ["M9", 65.016, 178.520],
    ["M9", 165.016, 178.520],
    ["M9", 15.016, 228.520],
    ["M9", 115.016, 228.520],
]
sources.VSS = [
    ["M9", 69.016, 28.520],
    ["M9", 169.016, 28.520],
    ["M9", 19.016, 78.520],
    ["M9", 119.016, 78.520],
    ["M9", 69.016, 128.520],
    ["M9", 169.016, 128.520],
    ["M9", 19.016, 178.520],
    ["M9", 119.016, 178.520],
    ["M9", 69.016, 228.520],
    ["M9", 169.016, 228.520],
]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Drivers and loads of the ports that no interface entry names (clocks, resets, scan)
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8
