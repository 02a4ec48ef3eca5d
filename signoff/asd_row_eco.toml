# ECO revision at 1.00 ns
# The base's routed database is frozen but for sizes, threshold swaps and
# buffers; the limits are the base's, with clk_core at 1.00 ns.
include = "signoff/asd_row.limits.toml"
design = "designs/asd_row.json"

[files]
synth = "build/asd_row/synth.v"
odb = "build/asd_row/eco/final.odb"
gds = "build/asd_row/eco/final.gds"

[[mode]]
name = "func"
vars = { core_period = "1000" }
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

# The ROW alone, at its own ports
[[extra_bench]]
top = "asd_row_tb"
files = ["tb/asd_row_tb.sv"]
plusargs = ["+test=apply", "+test=rekey", "+test=core_reset", "+test=random +seed=1", "+test=random +seed=2"]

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

# Partition ports: 35% launch, 30% top wire, 35% capture; held from 2% after the launching register
[[timing.port]]
name = "key_*"
modes = ["func"]
input_pct = [2.0, 60.0]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_pct = [2.0, 65.0]

[[timing.port]]
name = "core_reset"
modes = ["func"]
input_pct = [2.0, 65.0]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_pct = [0.0, 65.0]

[[timing.port]]
name = "est_*"
modes = ["func"]
output_pct = [0.0, 65.0]

# Scan ports are idle in func
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Inputs from another level in shift: held from the launching flop, as in func
[[timing.port]]
name = "key_*"
modes = ["shift"]
input_ns = [0.0208, 3.0]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0208, 3.0]

[[timing.port]]
name = "core_reset"
modes = ["shift"]
input_ns = [0.0208, 3.0]

# Tester budget in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# The base's routed database
[frozen]
start = "build/asd_row/final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline"]
reason = "the 1.00 ns revision is a timing ECO on the base's routed database"

# The workload at the revision's period
[power]
workload = "test=workload +period_ns=1.00"

# The revision's clock
[[goal]]
figure = "period_ns"
max = 1.00
