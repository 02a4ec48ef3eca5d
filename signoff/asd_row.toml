include = "signoff/asd_row.limits.toml"
design = "designs/asd_row.json"

[files]
synth = "build/asd_row/synth.v"
odb = "build/asd_row/final.odb"
gds = "build/asd_row/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/asd_row.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asd_row.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
