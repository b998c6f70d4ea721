include = ["signoff/msc_slice.limits.toml", "signoff/msc_slice.sources.toml"]
design = "design.json"

# An earlier stage's database can stand in while working (-D stage=4_cts).
[vars]
stage = "6_final"

[files]
synth = "build/msc_slice/1_synth.v"
odb = "build/msc_slice/$stage.odb"
gds = "build/msc_slice/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["flow/msc_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/msc_slice/shift.sdc"]

# own macro models, with the LEF's pins
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after global placement"

# Scan data ports carry nothing in functional mode, where scan_en = 0 by case analysis.
# The specification gives them no functional budget, so they keep half a core period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
