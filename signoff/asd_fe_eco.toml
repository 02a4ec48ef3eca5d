# ECO revision at 1.00 ns
# The base's routed database is frozen but for sizes, threshold swaps and
# buffers; the limits are the base's, with clk_core at 1.00 ns.
include = "signoff/asd_fe.limits.toml"
design = "designs/asd_fe.json"

[files]
synth = "build/asd_fe/synth.v"
odb = "build/asd_fe/eco/final.odb"
gds = "build/asd_fe/eco/final.gds"

[[mode]]
name = "func"
vars = { core_period = "1000" }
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

# Descriptor fields that FE does not read
[[allow]]
what = "unread_input"
names = [
  "ig_desc_header[0]", "ig_desc_header[1]", "ig_desc_header[2]", "ig_desc_header[3]", "ig_desc_header[4]", "ig_desc_header[5]",
  "ig_desc_header[6]", "ig_desc_header[7]", "ig_desc_header[8]", "ig_desc_header[9]", "ig_desc_header[10]", "ig_desc_header[11]",
  "ig_desc_header[12]", "ig_desc_header[13]", "ig_desc_header[14]", "ig_desc_header[15]", "ig_desc_header[16]", "ig_desc_header[17]",
  "ig_desc_header[18]", "ig_desc_header[19]", "ig_desc_header[20]", "ig_desc_header[21]", "ig_desc_header[22]", "ig_desc_header[23]",
  "ig_desc_header[24]", "ig_desc_header[25]", "ig_desc_header[26]", "ig_desc_header[27]", "ig_desc_header[28]", "ig_desc_header[29]",
  "ig_desc_header[30]", "ig_desc_header[31]", "ig_desc_header[32]", "ig_desc_header[33]", "ig_desc_header[34]", "ig_desc_header[35]",
  "ig_desc_header[36]", "ig_desc_header[37]", "ig_desc_header[38]", "ig_desc_header[39]", "ig_desc_header[40]", "ig_desc_header[41]",
  "ig_desc_header[42]", "ig_desc_header[43]", "ig_desc_header[44]", "ig_desc_header[45]", "ig_desc_header[46]", "ig_desc_header[47]",
  "ig_desc_header[48]", "ig_desc_header[49]", "ig_desc_header[50]", "ig_desc_header[51]", "eg_desc_header[0]", "eg_desc_header[1]",
  "eg_desc_header[2]", "eg_desc_header[3]", "eg_desc_header[4]", "eg_desc_header[5]", "eg_desc_header[6]", "eg_desc_header[7]",
  "eg_desc_header[8]", "eg_desc_header[9]", "eg_desc_header[10]", "eg_desc_header[11]", "eg_desc_header[12]", "eg_desc_header[13]",
  "eg_desc_header[14]", "eg_desc_header[15]", "eg_desc_header[16]", "eg_desc_header[17]", "eg_desc_header[18]", "eg_desc_header[19]",
  "eg_desc_header[20]", "eg_desc_header[21]", "eg_desc_header[22]", "eg_desc_header[23]", "eg_desc_header[24]", "eg_desc_header[25]",
  "eg_desc_header[26]", "eg_desc_header[27]", "eg_desc_header[28]", "eg_desc_header[29]", "eg_desc_header[30]", "eg_desc_header[31]",
  "eg_desc_header[32]", "eg_desc_header[33]", "eg_desc_header[34]", "eg_desc_header[35]", "eg_desc_header[36]", "eg_desc_header[37]",
  "eg_desc_header[38]", "eg_desc_header[39]", "eg_desc_header[40]", "eg_desc_header[41]", "eg_desc_header[42]", "eg_desc_header[43]",
  "eg_desc_header[44]", "eg_desc_header[45]", "eg_desc_header[46]", "eg_desc_header[47]", "eg_desc_header[48]", "eg_desc_header[49]",
  "eg_desc_header[50]", "eg_desc_header[51]", "eg_desc_header[56]", "eg_desc_header[57]", "eg_desc_header[58]", "eg_desc_header[59]",
  "eg_desc_header[60]", "eg_desc_header[61]", "eg_desc_header[62]", "eg_desc_header[63]",
]
reason = "header bits [51:0] carry parser fields that the detector does not read, and an egress descriptor's tag [63:56] is not used because only ingress descriptors return a flag"

# Reserved record bit
[[allow]]
what = "constant_output"
names = ["rec_data[0]"]
reason = "bit 0 of the mitigation record is reserved and 0 in the record layout"

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Partition ports: 35% launch, 30% top wire, 35% capture; held from 2% after the launching register
[[timing.port]]
name = "est*"
modes = ["func"]
input_pct = [2.0, 65.0]

[[timing.port]]
name = "epoch"
modes = ["func"]
input_pct = [2.0, 65.0]

[[timing.port]]
name = "row_warming"
modes = ["func"]
input_pct = [2.0, 65.0]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_pct = [2.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = "core_reset"
modes = ["func"]
input_pct = [2.0, 65.0]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_pct = [0.0, 65.0]

[[timing.port]]
name = "key*"
modes = ["func"]
output_pct = [0.0, 45.0]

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
output_ns = [-0.06, 0.55]

# Scan ports are idle in func
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Inputs from another level in shift: held from the launching flop, as in func
[[timing.port]]
name = "est*"
modes = ["shift"]
input_ns = [0.0208, 3.0]

[[timing.port]]
name = "epoch"
modes = ["shift"]
input_ns = [0.0208, 3.0]

[[timing.port]]
name = "row_warming"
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
start = "build/asd_fe/final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline"]
reason = "the 1.00 ns revision is a timing ECO on the base's routed database"

# The workload at the revision's period
[power]
workload = "test=workload +period_ns=1.00"

# The revision's clock
[[goal]]
figure = "period_ns"
max = 1.00
