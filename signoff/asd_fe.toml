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

# The top bench that tests FE also simulates the ROWs' memories
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# Test control
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every level keeps the test_mode pin of the interface description, but a partition's reset is a plain register stage with no bypass, so no partition logic reads it"

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Partition ports: 35% launch, 30% top wire, 35% capture
[[timing.port]]
name = "est*"
modes = ["func"]
input_pct = [0.0, 65.0]

[[timing.port]]
name = "epoch"
modes = ["func"]
input_pct = [0.0, 65.0]

[[timing.port]]
name = "row_warming"
modes = ["func"]
input_pct = [0.0, 65.0]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = "core_reset"
modes = ["func"]
input_pct = [0.0, 65.0]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_pct = [0.0, 65.0]

[[timing.port]]
name = "key*"
modes = ["func"]
output_pct = [0.0, 65.0]

[[timing.port]]
name = "ev_*"
modes = ["func"]
output_pct = [0.0, 65.0]

[[timing.port]]
name = "rec_*"
modes = ["func"]
output_pct = [0.0, 65.0]

[[timing.port]]
name = "rules_armed"
modes = ["func"]
output_pct = [0.0, 65.0]

# Macro ports: the macro's budget plus 5% for the top's wire
[[timing.port]]
name = "ig_desc_*"
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "eg_desc_*"
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "fl_*"
modes = ["func"]
output_ns = [-0.06, 0.572]

# Scan ports are idle in func
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Tester budget in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
