include = "signoff/rs_slice.limits.toml"
design = "designs/rs_slice.json"

[files]
synth = "build/rs_slice/1_synth.v"
odb = "build/rs_slice/6_final.odb"
gds = "build/rs_slice/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/rs_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rs_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
