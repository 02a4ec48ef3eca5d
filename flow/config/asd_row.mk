# ROW partition settings

# Synthesis
TOP         := asd_row
RTL_FILES   := rtl/common/asd_clock_gate.sv rtl/common/asd_sram_128x64.sv $(sort $(wildcard rtl/row/*.sv))
PARAMS      := BUCKETS=512
BLACKBOXES  :=
CELL_ESTIMATE := 23000

# Floorplan
# The height holds two macros (67.2 um) with rows above and below, and sets the top at 1.6:1.
# The width follows from the area.
UTILIZATION   := 0.53
CORE_WIDTH    :=
CORE_HEIGHT   := 79.92
CORE_MARGIN_X := 0.432
CORE_MARGIN_Y := 1.08
FLOORPLAN_INPUTS :=
MACRO_INPUTS  :=
PIN_INPUTS    :=
ROW_PIN_FILE  :=

# Macro halos
MACRO_HALO_X := 1.08
MACRO_HALO_Y := 0.54
ROW_MIN_WIDTH := 0

# Power grid
PDN_TCL := flow/config/pdn_partition.tcl
M5_STRAP_PITCH := 5.4
M6_STRAP_PITCH := 5.4

# Scan
SCAN_CHAINS := 4
SCAN_FIRST_CHAIN := 0
SCAN_CLOCKS := clk_core clk_core clk_core clk_core

# Placement
PLACE_DENSITY  := 0.62
PLACE_TIMING_DRIVEN := 1
PLACE_ROUTABILITY := 0
ROUTING_LAYERS := M2-M6
CLOCK_LAYERS   := M4-M6

# Clock tree
# Without the tree builder's own insertion delay for the clock gates, the
# latest gate branch lands 42 ps earlier (299 against 341 ps at SS), so the
# balanced tree is shorter and takes fewer hold buffers (1,876 against 2,148).
CTS_OPTIONS := -no_insertion_delay
# Leaf nets route like signals, on M2 and M3 as well, since the router keeps
# the clock layers for the trunk only. Two leaf nets of about 35 um across,
# driven from a BUFx12, routed 69 um on M2 and M3 and gave 14 registers
# 87.5 ps of clock slew at TT (run 15, first pass), so ROW's leaves are split
# from 25 um.
CTS_LEAF_SPAN := 25

# Repair
SETUP_MARGIN := 0.0

# Pictures in um per pixel
PICTURE_RESOLUTION := 0.05

# Closing ECO
# The first round pads the early register branches and then brings the SRAM
# branch back to its lead. Trimmed so, the routed round left hold at -0.1 ps
# at FF on one endpoint (run 16), so a second round swaps cells on hold paths
# to RVT in place. Buffering in that round stopped the incremental global
# route (RSZ-0074 on a net of the first round). The second round also
# narrows the register spread and sets the SRAM lead by threshold swaps on
# the tree, in place, on the first round's extracted parasitics: padded in
# whole cells, the registers spread over 39.3 ps and the lead was 23.6 ps
# on the check's figure in release run E. It first speeds up the drivers of
# tree nets that routing left slow: one ROW net read 61.2 ps at SS routed
# against 26.3 ps placed (release run G).
CLOSE_ROUNDS := 2
CLOSE_REPAIRS_2 := clockslew clockvt sramvt holdvt
# The SRAM lead depends on the edge at ROW's clock pin: the second round sets
# it against the BUFx4 edge of ROW's constraints (35 ps at SS), and the top's
# tree delivers 13 to 18 ps, which gives a lead about 1.1 ps shorter (25.4 ps
# alone, 24.3 to 24.5 ps flat, release run U; 24.25 ps behind an 18.5 ps edge
# on its ROW, run 31). So ROW aims within 1 ps of the window's middle.
SRAM_LEAD_WINDOW_PS := 1.0
# The first round also speeds up and upsizes the drivers of slow tree nets,
# ahead of its padding, so that the second round balances the registers on
# the upsized tree's extracted parasitics. Upsized in the second round, after
# its threshold balance, four drivers left the registers spread over 36.7 ps
# at SS in release run R.
CLOSE_REPAIRS := clockslew clock design setup hold
