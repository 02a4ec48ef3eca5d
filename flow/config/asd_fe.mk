# FE partition settings

# Synthesis
TOP         := asd_fe
RTL_FILES   := rtl/common/asd_clock_gate.sv $(sort $(wildcard rtl/fe/*.sv))
PARAMS      :=
BLACKBOXES  :=
CELL_ESTIMATE := 20000

# Floorplan
# The spine spans both ROW columns and the region between them. Its rows
# hold the routed cells at 58%, from the synthesised area and the growth
# that routing gave it (flow/plan.py), in the height that the die leaves.
ROW_PIN_FILE  := build/asd_row/pins.json
UTILIZATION   := 0.58
CORE_MARGIN_X := 0.432
CORE_MARGIN_Y := 1.08
CORE_WIDTH     = $(shell $(PYTHON) flow/plan.py fe-core-width $(ROW_PIN_FILE) $(CORE_MARGIN_X))
CORE_HEIGHT   :=
CORE_ROWS_RULE := fe-core-rows
FLOORPLAN_INPUTS := $(ROW_PIN_FILE)
MACRO_INPUTS :=
# The end pins follow the macro's own, which the chip team receives.
PIN_ORDER := constraints/asd_top.pins.csv
PIN_INPUTS := $(ROW_PIN_FILE) $(PIN_ORDER)

# Macro halos
MACRO_HALO_X := 1.08
MACRO_HALO_Y := 0.54
ROW_MIN_WIDTH := 0

# Power grid
# M6 straps are sparse, because the horizontal buses near each end need M4 and M6.
PDN_TCL := flow/config/pdn_partition.tcl
M5_STRAP_PITCH := 5.4
M6_STRAP_PITCH := 10.8

# Scan
SCAN_CHAINS := 8
SCAN_FIRST_CHAIN := 0
SCAN_CLOCKS := clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core

# Placement
PLACE_DENSITY  := 0.66
PLACE_TIMING_DRIVEN := 1
PLACE_ROUTABILITY := 0
ROUTING_LAYERS := M2-M6
CLOCK_LAYERS   := M4-M6
# Clock tree
# FE's three slowest tree nets (130.0, 94.4 and 73.6 ps at SS routed, release
# run G) lay on the cone of its latest leaf, 385.1 to 385.7 ps on the placed
# estimate, and the tree stage left them unbuffered, since one buffer (taken
# as 20 ps) would pass the latest leaf mean by more than the 15 ps allowance.
# Three nets lie in series on that cone, and with room for one or two stages
# the nets above took the slowest one's cone past the cap and left it at
# 80 ps on the estimate (runs 22a and 22b). FE measures each buffer's effect
# on the estimate, the slowest net first, and allows 30 ps: release run G's
# flat insertion ended at 550.8 ps against the specification's 595 ps.
# In the taller FE of run 24, at 30 ps the stage left leaf 13's net of
# clk_core_regs at 51.7 ps on the estimate (61.6 ps at SS routed, over the
# project's 60 ps), and at 35 ps it cut that net's parent in two and left the
# west half, whose slew buffer at x = 61.4 um reaches leaf 13's buffer at
# 159.9 um, at 57.0 ps, as buffering it took its registers 12 ps past the
# bound. At 50 ps every tree net of the stage ends at 45 ps or less and the
# registers end at 394.6 ps placed, 31 ps earlier than release run L's.
CTS_SLEW_ALLOWANCE_PS := 50
CTS_SLEW_MEASURE := 1
CTS_SLEW_NEAREST := 1

# Closing ECO
# Swaps in place: SLVT where setup or slew misses and on the delay cells
# ahead of registers that routing made late, RVT on hold misses. Routing the
# nets of new cells did not converge on FE: 67 hold and slew buffers left
# 569 violations after 11 passes (run 15), 111 clock delay cells and 150
# others 185 (run 13), and 125 hold buffers left the incremental global
# route congested (run 13). The global route stage repairs slew and hold
# with margins that leave these swaps little to do.
# The slow tree nets are repaired in a first round of their own (run 23):
# their drivers take faster thresholds in place, and a driver whose loads
# lie on one side moves towards them, so that its input and output nets
# share the way; the round routes the moved drivers' nets again. No driver
# is upsized: in release run H's first try, five upsized drivers took hold
# at FF from +3.9 ps on the round's estimate to -10.0 ps once their nets and
# 57 others were routed again, and in run 23b three took it to -15.6 ps, as
# one of their nets came back with 143 um of wire against 110 um, most of
# it on M4 in place of M6, and the second round's swaps left -5.9 ps. The
# second round narrows the register spread by threshold swaps on the tree's
# buffers (60.7 ps on the check's figure in release run E), then swaps for
# setup, skew, slew and hold, on the first round's extracted parasitics.
CLOSE_REPAIRS := clockslew clockmove
CLOSE_REPAIRS_2 := clockvt vt skewvt drive holdvt
CLOSE_CLOCK_SIZES :=
CLOSE_ROUNDS := 2

# Repair
SETUP_MARGIN := 0.0

# Routing
# Run 13 routed FE's long nets with more capacitance than the global route
# estimated (median 1.19, 90th percentile 1.40 on nets over 10 fF), and 59
# pins then stood over the 320 ps slew limit at SS, up to 411 ps. Its clock
# branches arrived up to 34 ps later routed than estimated there, and six
# scan paths missed hold by up to 9 ps at FF.
GR_SLEW_MARGIN := 30
GR_HOLD_MARGIN := 10
# After the tree and hold repair the horizontal layers carry the strip's
# buses and overflowed by 220 tracks at a 25% adjustment, with M3 and M5
# under half full, so the router gets more of each track.
ROUTING_ADJUSTMENT := 0.10

# Pictures in um per pixel
PICTURE_RESOLUTION := 0.08
# FE is about twelve times as long as it is tall: its routed pictures come in
# three pieces as well, at twice the resolution.
PICTURE_CROPS := 3
PICTURE_CROP_RESOLUTION := 0.04

# ROW pins come from the ROW's own flow
# The ROW is made without this make's command-line settings, which belong to FE.
$(ROW_PIN_FILE): FORCE
	MAKEFLAGS= $(MAKE) LEVEL=asd_row build/asd_row/2_4_pins.odb

# ECO revision
# FE's 1.00 ns round swaps thresholds only, SLVT for setup and RVT for hold.
# Its hold buffers (128) left the incremental global route congested (run
# 13), and its SLVT swaps alone left hold at SS 0.4 ps short (run 15).
ECO_REPAIRS := vt holdvt
# The round's threshold swaps left setup at +0.5 ps in the flow and -0.36 ps
# at sign-off (run 17), so they keep a 5 ps margin, as the top's round does.
ECO_SETUP_MARGIN := 5.0
