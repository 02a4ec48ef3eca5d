include = "signoff/asd_fe.limits.toml"
design = "designs/asd_fe.json"

[files]
synth = "build/asd_fe/synth.v"
odb = "build/asd_fe/final.odb"
gds = "build/asd_fe/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/asd_fe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asd_fe.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"
