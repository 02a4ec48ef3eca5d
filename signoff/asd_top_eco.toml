# ECO revision at 1.00 ns
# The base's routed database is frozen but for sizes, threshold swaps and
# buffers; the limits are the base's, with clk_core at 1.00 ns.
include = "signoff/asd_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/asd_top/synth.v"
odb = "build/asd_top/eco/final.odb"
gds = "build/asd_top/eco/final.gds"

[[mode]]
name = "func"
vars = { core_period = "1000" }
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
gds = "build/asd_row/eco/final.gds"
lib = { slow = "build/asd_row/eco/asd_row_SS.lib", typical = "build/asd_row/eco/asd_row_TT.lib", fast = "build/asd_row/eco/asd_row_FF.lib" }

[[macro]]
name = "asd_fe"
lef = "build/asd_fe/asd_fe.lef"
gds = "build/asd_fe/eco/final.gds"
lib = { slow = "build/asd_fe/eco/asd_fe_SS.lib", typical = "build/asd_fe/eco/asd_fe_TT.lib", fast = "build/asd_fe/eco/asd_fe_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# Reserved record bit
[[allow]]
what = "constant_output"
names = ["mr_data[0]"]
reason = "bit 0 of the mitigation record is reserved and 0 in the record layout"

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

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

# Neighbouring pipelines' edge, a virtual clock
[[timing.clock]]
name = "clk_pipe"
modes = ["func"]
period_ns = 1.00
uncertainty_ns = [0.008, 0.0312]

# Resets, one synchroniser for each domain
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous assert and synchronous release in u_core_reset_sync and u_cfg_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers, and the tester holds both resets steady while it shifts"

# Register port, four-phase handshake between clk_cfg and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["request", "acknowledge"]
reason = "request and acknowledge levels of the register port, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["held_write", "held_addr", "held_wdata", "acknowledge_rdata"]
reason = "held stable while the synchronised request or acknowledge that qualifies them is 1"

# The base's routed database
[frozen]
start = "build/asd_top/final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline"]
reason = "the 1.00 ns revision is a timing ECO on the base's routed database"

# The workload at the revision's period
[power]
workload = "test=workload +period_ns=1.00"

# The revision's clock
[[goal]]
figure = "period_ns"
max = 1.00
