include = "signoff/msc_slice.limits.toml"
design = "design.json"

[files]
synth = "build/msc_slice/synth/msc_slice.v"
odb = "build/msc_slice/final/msc_slice.odb"
gds = "build/msc_slice/final/msc_slice.gds"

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
