include = "signoff/asd_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/asd_top/synth.v"
odb = "build/asd_top/final.odb"
gds = "build/asd_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/asd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asd_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "asd_row"
lef = "build/asd_row/asd_row.lef"
gds = "build/asd_row/final.gds"
lib = { slow = "build/asd_row/asd_row_SS.lib", typical = "build/asd_row/asd_row_TT.lib", fast = "build/asd_row/asd_row_FF.lib" }

[[macro]]
name = "asd_fe"
lef = "build/asd_fe/asd_fe.lef"
gds = "build/asd_fe/final.gds"
lib = { slow = "build/asd_fe/asd_fe_SS.lib", typical = "build/asd_fe/asd_fe_TT.lib", fast = "build/asd_fe/asd_fe_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"
