# Flow settings shared by every level

# Tools
THREADS  := 4
ROUTE_THREADS := 8
YOSYS    ?= yosys
OPENROAD ?= openroad
PYTHON   ?= python3

# Synthesis
CLOCK_PERIOD_PS := 1040
ABC_DRIVER  := BUFx2_ASAP7_75t_L
ABC_LOAD_FF := 3.898
TIE_HI      := TIEHIx1_ASAP7_75t_L H
TIE_LO      := TIELOx1_ASAP7_75t_L L
MIN_BUFFER  := BUFx2_ASAP7_75t_L A Y

# Floorplan
# Rows between a macro and the core's north or south edge are dropped where
# that band is narrower than this, in um.
EDGE_BAND_LIMIT := 0

# Clock tree
CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
CTS_BUFFERS     := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
SRAM_MASTERS    := fakeregfile_128x64
SRAM_LEAD_PS    := 27.5
# Half the specification's window of 25 to 30 ps
SRAM_LEAD_WINDOW_PS := 2.5
# Each SRAM's leaf drives its two clock pins: a BUFx12 there gave 65.0 ps
# at its output at SS (run 20c).
SRAM_LEAF_BUFFER := BUFx16f_ASAP7_75t_L
CTS_DELAY_SIZES := BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
HOLD_MARGIN     := 5
HOLD_BUFFER_PERCENT := 15
CTS_CLUSTER_SIZE := 20
CTS_CLUSTER_DIAMETER := 50
CTS_OPTIONS :=
CTS_DELAY_CELL := BUFx2_ASAP7_75t_L
CTS_BALANCE_WINDOW := 8
# The partitions' register skew budget at SS, on the placed tree's estimate
CTS_SPREAD_LIMIT := 35
CTS_LEAF_SPAN := 40
CTS_LEAF_DIAMETER := 20
CTS_LEAF_SIZE := 12
CTS_LEAF_BUFFER := BUFx4_ASAP7_75t_L
# Clock tree nets are buffered where their loads see more than this slew at
# SS on the placed estimate, which ran 0 to 33 ps under the routed figure
# (run 19e); sign-off's limit is 60 ps at every corner.
CTS_SLEW_TARGET := 45
CTS_SLEW_SPAN   := 30
CTS_SLEW_REACH  := 40
CTS_SLEW_BUFFER := BUFx12_ASAP7_75t_L
# A tree net whose farthest load lies more than this many um from its driver
# is buffered whatever its estimate, as far as the allowance below lets it,
# and the driver of a net still that long moves towards its loads. Routed at
# SS, a BUFx12 read 64.5 ps at two loads 74.2 um away in FE (release run R);
# a wire's own delay grows with the square of its length.
CTS_SLEW_LENGTH := 50
# Instances of these masters part a tree net's loads: a net with more than
# one load across one of them from its driver gives those loads a buffer of
# their own (the top sets FE)
CTS_SLEW_BLOCKS :=
# How far past the latest leaf mean the buffered registers may go, and what
# one buffer is taken to add, at SS. The top pads its partition branches by
# 16.6 ps and more (run 19e), so a partition may come that much later.
CTS_SLEW_ALLOWANCE_PS := 15
CTS_SLEW_STAGE_PS := 20
# Measure a buffer's effect on its latest register in place of the stage (1)
CTS_SLEW_MEASURE := 0
# With CTS_SLEW_NEAREST = 1, each load of a net cut in two goes to the
# nearer of the two slew buffers' places (FE sets it).
CTS_SLEW_NEAREST := 0
PARTITION_LATENCY :=
# The partitions' strap pitches, empty where a level's grid has none
# Left undefined at the top, they came from the environment that the calling
# make exported: 5.4 and 5.4 (ROW's) under make signoff and make handoff, and
# nothing when the top was made alone, so the top's grid stage ran again
# each time the caller changed, with the same result (run 18).
M5_STRAP_PITCH :=
M6_STRAP_PITCH :=
CLOCK_TARGET_PS := 0
CTS_INPUTS :=
# The tree stage leaves out optimize_mirroring. The installed OpenROAD's pass
# does not repeat on the same input: it oriented one cell differently in FE's
# tree stage between release runs A and B (run 16), in ROW's between release
# runs E and G (run 22) and between release run L and run 25. On ROW it
# shortened the placed wire by 1.6% and moved the worst setup and hold slack
# by less than 1.1 ps (run 25). Set to 1 to run it.
CTS_MIRRORING := 0
CTS_SETTINGS     = $(PARTITION_LATENCY) $(CLOCK_TARGET_PS) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CTS_OPTIONS) $(HOLD_BUFFER_PERCENT) $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_DELAY_SIZES) $(CTS_DELAY_CELL) $(CTS_BALANCE_WINDOW) $(CTS_SPREAD_LIMIT) $(CTS_LEAF_SPAN) $(CTS_LEAF_DIAMETER) $(CTS_LEAF_SIZE) $(CTS_LEAF_BUFFER) $(SRAM_MASTERS) $(SRAM_LEAD_PS) $(SRAM_LEAF_BUFFER) $(CTS_SLEW_TARGET) $(CTS_SLEW_SPAN) $(CTS_SLEW_REACH) $(CTS_SLEW_BUFFER) $(CTS_SLEW_ALLOWANCE_PS) $(CTS_SLEW_STAGE_PS) $(CTS_SLEW_MEASURE) $(CTS_SLEW_NEAREST) $(CTS_SLEW_LENGTH) $(CTS_SLEW_BLOCKS) $(CTS_MIRRORING)

# Routing
ROUTING_ADJUSTMENT := 0.25
# Repair margins on the global route's parasitics: slew and capacitance in
# percent, hold in ps
GR_SLEW_MARGIN := 10
GR_HOLD_MARGIN  = $(HOLD_MARGIN)
ROUTE_GLOBAL := route_global
ROUTE_CLOCKS_FIRST :=
ROUTING_LAYERS_GLOBAL :=
ROUTING_LAYER_CLOSED :=

# Fill
FILL_CELLS := $(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
PYTHON_EXE ?= python3

# Pictures
PICTURE_SMALL_WIDTH :=
PICTURE_MARK_CELLS :=
# A routed level's pictures are also saved in this many pieces along its length, if 2 or more.
PICTURE_CROPS := 0
PICTURE_CROP_RESOLUTION :=

# Timing ECO
# One round on the routed level. Repairs: design (slew, capacitance and
# fanout), vt (threshold swaps in place, for setup), setup (vt first, then
# sizing, then buffers), hold, clock (delay cells ahead of early clock
# branches and the SRAM branch), clockvt and sramvt (threshold swaps in place
# on the tree's buffers for the register spread and on the SRAM branch for
# its lead), skewvt, drive, holdvt and partitions. The closing round runs at the level's own
# period before the final stage; make eco runs the 1.00 ns revision.
CLOSE_REPAIRS := clock design setup hold
CLOSE_ROUNDS := 1
# Repairs of a second closing round
CLOSE_REPAIRS_2 = $(CLOSE_REPAIRS)
# Setup margin of the closing rounds, in ps
CLOSE_SETUP_MARGIN = $(SETUP_MARGIN)
# Setup margin of a 1.00 ns round, in ps, where a level sets one (else SETUP_MARGIN)
ECO_SETUP_MARGIN :=
# Hold margin of the closing rounds, in ps
CLOSE_HOLD_MARGIN = $(HOLD_MARGIN)
# The closing round pads clock branches, and clockvt swaps tree buffers, until the registers lie within this window at SS (late arrival)
CLOSE_CLOCK_WINDOW := 25
# The skew repair (skewvt) pulls registers later than this many ps after the mean at SS
CLOSE_SKEW_PS := 40
# The closing round's tree slew repair (clockslew): drivers of tree nets whose
# loads see more than this at SS on extracted parasitics take faster
# thresholds in place, then larger sizes from this list. Sign-off's limit is
# 60 ps at every corner, and a routed tree net read up to 130.0 ps at SS
# (release run G).
CLOSE_CLOCK_SLEW_PS := 50
CLOSE_CLOCK_SIZES := BUFx4 BUFx8 BUFx12 BUFx16f BUFx24
ECO_NAME := eco
ECO_PERIOD_PS := 1000
ECO_REPAIRS := setup hold
ECO_MACRO_LIBS_SS :=
ECO_MACRO_LIBS_FF :=
ECO_PARTITION_GDS :=
