# Top settings

# Synthesis
# The partitions stay black boxes, read for their ports only.
TOP         := asd_top
RTL_FILES   := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/row/*.sv)) $(sort $(wildcard rtl/fe/*.sv)) $(sort $(wildcard rtl/top/*.sv))
PARAMS      :=
BLACKBOXES  := asd_row asd_fe
CELL_ESTIMATE := 9000

# Partition views from their own flows
ROW_PIN_FILE := build/asd_row/pins.json
FE_PIN_FILE  := build/asd_fe/pins.json
ROW_VIEWS := build/asd_row/asd_row.lef $(foreach corner,SS TT FF,build/asd_row/asd_row_$(corner).lib build/asd_row/asd_row_$(corner).latency) build/asd_row/final.gds
FE_VIEWS  := build/asd_fe/asd_fe.lef $(foreach corner,SS TT FF,build/asd_fe/asd_fe_$(corner).lib build/asd_fe/asd_fe_$(corner).latency) build/asd_fe/final.gds
PARTITION_VIEWS := $(ROW_VIEWS) $(FE_VIEWS)
PARTITION_GDS := build/asd_row/final.gds build/asd_fe/final.gds
PARTITION_LATENCY := asd_row build/asd_row/asd_row_SS.latency asd_fe build/asd_fe/asd_fe_SS.latency
MACRO_LEFS    := $(MACRO_LEFS) build/asd_row/asd_row.lef build/asd_fe/asd_fe.lef
MACRO_LIBS_SS := build/asd_row/asd_row_SS.lib build/asd_fe/asd_fe_SS.lib
MACRO_LIBS_TT := build/asd_row/asd_row_TT.lib build/asd_fe/asd_fe_TT.lib
MACRO_LIBS_FF := build/asd_row/asd_row_FF.lib build/asd_fe/asd_fe_FF.lib

# Floorplan
# The die follows from the partitions at 1.6:1, so no utilization applies.
UTILIZATION   := 1.0
CORE_MARGIN_X := 0.432
CORE_MARGIN_Y := 1.08
TOP_CORE       = $(shell $(PYTHON) flow/plan.py top-core $(ROW_PIN_FILE) $(FE_PIN_FILE) $(CORE_MARGIN_X) $(CORE_MARGIN_Y))
CORE_WIDTH     = $(word 1,$(TOP_CORE))
CORE_HEIGHT    = $(word 2,$(TOP_CORE))
FLOORPLAN_INPUTS := $(PARTITION_VIEWS) $(ROW_PIN_FILE) $(FE_PIN_FILE)
MACRO_INPUTS  :=
# The pins keep the order that the chip team receives, frozen from run 11.
PIN_ORDER     := constraints/asd_top.pins.csv
PIN_INPUTS    := $(PIN_ORDER)

# Macro halos
MACRO_HALO_X := 0.54
# Rows stay 0.6 um clear of a partition's north and south edges. At 0.54 the
# first row of each south clock window began 0.558 um above its ROW, and the
# grid could not join that row's VDD rail (PDN-0179, run 24).
MACRO_HALO_Y := 0.6
# The strips between the die's west and east edges and the partitions are 4.2 um wide
# and hold the port buffers of the 526 descriptor and flag pins. At 10.8 um they had no
# rows, so those buffers stood at the die's corners, up to 110 um from their pins, and
# took about 130 ps of the descriptors' path (run 17). The grid runs a VSS and VDD pair
# through each strip.
ROW_MIN_WIDTH := 4.0
# The bands between the ROWs and the die's north and south edges are about 2.4 um
# tall, under one VDD and VSS pair of M8 straps (5.4 um pitch), so they have no
# rows under or over the ROWs. With them the grid could not join their rails to
# M7 (PDN-0179, run 24).
EDGE_BAND_LIMIT := 5.4

# Power grid
PDN_TCL := flow/config/pdn_top.tcl

# Scan
# Chains 0 to 23 belong to the partitions.
SCAN_CHAINS := 4
SCAN_FIRST_CHAIN := 24
SCAN_CLOCKS := clk_core clk_core clk_core clk_cfg

# Clock tree
# The neighbouring pipelines balance their trees to 595 ps at SS, so every
# register mean is padded to at least 560 ps there.
CLOCK_TARGET_PS := 560
# The top's own registers lie 54 ps apart at SS (p5 to p95) once both of its trees
# hang from one head, and hold repair reached its 15% buffer cap with 59 ps left (run 11).
HOLD_BUFFER_PERCENT := 40
# Leaf clusters up to 50 um across strung the stats counters' leaves over FE
# (127 um of net, 415 ps of clock slew at TT in run 10), so the top's are smaller.
CTS_CLUSTER_SIZE := 12
CTS_CLUSTER_DIAMETER := 20
# The tree builder counts the partitions and their halos as one blockage
# spanning the die, and moved every tree buffer inside it to the die's north
# or south edge: the statistics gates' trees were fed over 80 to 120 um, with
# 310 ps of slew at TT inside the tree (run 16). Without obstruction-aware
# buffering the placed tree had 8 clock nets over 40 um where it had 207.
CTS_OPTIONS := -no_obstruction_aware
# The tree builder also hangs clock pins of the top's own logic from both
# sides of FE on one net: a statistics gate's root buffer south of FE drove
# two buffers north of it and two south on 118.2 um of wire, 82.4 ps at SS
# routed (release run R). The slew repair gives a net's loads across FE a
# buffer of their own.
CTS_SLEW_BLOCKS := asd_fe
CTS_INPUTS := flow/clock_partitions.tcl flow/clock_windows.tcl build/asd_row/asd_row_SS.latency build/asd_fe/asd_fe_SS.latency

# Closing ECO
# The tree stage pads the partitions' branches against the top's own
# registers on the placed tree, but routed they lay 49.3 ps apart flat at SS,
# and the statistics counters' branches came out up to 72 ps after the top's
# mean (run 17). The first round therefore swaps the delay cells ahead of the
# latest registers to SLVT, and then pads the partitions' branches to the top's
# own mean on the extracted parasitics.
# Drivers of tree nets over the closing round's slew target take faster
# thresholds and larger sizes first, as ROW's second round does.
CLOSE_REPAIRS := clockslew skewvt partitions design setup hold
# A second round repairs what the first one's new nets show once routed:
# 16 pins over the slew limit and one hold miss were left after one (run 14).
CLOSE_ROUNDS := 2
# With a 10 ps hold margin the first round adds about twice the cells, and
# buffering in the second round then stopped the incremental global route
# (RSZ-0074 on a net that no round had changed, run 16), so the second round
# only swaps cells in place: SLVT drivers of slew misses and RVT cells on hold
# paths.
# It also narrows the partitions' register means by threshold swaps on their
# branches, on the first round's extracted parasitics: padded with new nets
# unextracted, they lay 15.1 ps apart flat at SS in release run U.
CLOSE_REPAIRS_2 := drive partitionsvt holdvt
# The top's closing rounds left setup at 0.0 ps in the flow and -0.07 ps at
# sign-off, on one record-queue gate enable (run 15), so they keep a margin.
CLOSE_SETUP_MARGIN := 5.0
# Flat, with FE's netlist in place of its timing view, eight record-queue
# entries met hold 6 ps worse than the top alone did (-1.5 against +4.5 ps at
# FF, run 15), so the closing rounds repair hold to 10 ps. A 10 ps margin
# from the tree stage on took 785 hold buffers at the tree against 383, and
# the global route's repair then left setup at -353 ps (run 16).
CLOSE_HOLD_MARGIN := 10
# The top's 1.00 ns round repairs setup to a margin that covers what its
# repaired paths lose between the estimate of their changed nets and the
# route: 3.5 ps on FE's flag output fl_tag[7] (run 16) and 6.1 ps on the
# record queue's output gate enable from mr_ready (+5.5 ps estimated,
# -0.6 ps routed, run 28).
ECO_SETUP_MARGIN := 10.0

# Placement
PLACE_DENSITY  := 0.60
PLACE_TIMING_DRIVEN := 1
PLACE_ROUTABILITY := 0
ROUTING_LAYERS := M2-M7
CLOCK_LAYERS   := M4-M7

# Repair
SETUP_MARGIN := 0.0

# Routing
# The global router gets M8 with no capacity, so that it sees M7 over the partitions.
ROUTE_GLOBAL := route_global_top
# Tree nets across FE are routed before the rest, so that they cross it straight.
ROUTE_CLOCKS_FIRST := 1
ROUTING_LAYERS_GLOBAL := M2-M8
ROUTING_LAYER_CLOSED := M8
# Long nets route with more capacitance than estimated here (FE, run 13), so
# slew and capacitance are repaired with the same margin as in FE.
GR_SLEW_MARGIN := 30
# At 25% the descriptor nets overflowed by 165 tracks where they turn round FE's ends (run 10).
ROUTING_ADJUSTMENT := 0.10

# Pictures in um per pixel
PICTURE_RESOLUTION := 0.1
# The statistics counters and the epoch timer are marked
PICTURE_MARK_CELLS := u_stats u_epoch
# The README picture in pixels across
PICTURE_SMALL_WIDTH := 900

# Partition views come from their own flows
# They are made without this make's command-line settings, which belong to the top.
$(ROW_PIN_FILE): FORCE
	MAKEFLAGS= $(MAKE) LEVEL=asd_row build/asd_row/2_4_pins.odb
$(FE_PIN_FILE): FORCE
	MAKEFLAGS= $(MAKE) LEVEL=asd_fe build/asd_fe/2_4_pins.odb
$(ROW_VIEWS) &: FORCE
	MAKEFLAGS= $(MAKE) LEVEL=asd_row abstract final
$(FE_VIEWS) &: FORCE
	MAKEFLAGS= $(MAKE) LEVEL=asd_fe abstract final

# The ECO revision's partitions
# The top's ECO round is timed and streamed with them; their outlines and pins are frozen, so the base LEFs serve.
ECO_ROW_VIEWS := $(foreach corner,SS TT FF,build/asd_row/$(ECO_NAME)/asd_row_$(corner).lib) build/asd_row/$(ECO_NAME)/final.gds
ECO_FE_VIEWS  := $(foreach corner,SS TT FF,build/asd_fe/$(ECO_NAME)/asd_fe_$(corner).lib) build/asd_fe/$(ECO_NAME)/final.gds
ECO_MACRO_LIBS_SS := build/asd_row/$(ECO_NAME)/asd_row_SS.lib build/asd_fe/$(ECO_NAME)/asd_fe_SS.lib
ECO_MACRO_LIBS_FF := build/asd_row/$(ECO_NAME)/asd_row_FF.lib build/asd_fe/$(ECO_NAME)/asd_fe_FF.lib
ECO_PARTITION_GDS := build/asd_row/$(ECO_NAME)/final.gds build/asd_fe/$(ECO_NAME)/final.gds
$(ECO_ROW_VIEWS) &: FORCE
	MAKEFLAGS= $(MAKE) LEVEL=asd_row ECO_NAME=$(ECO_NAME) ECO_PERIOD_PS=$(ECO_PERIOD_PS) eco eco-abstract
$(ECO_FE_VIEWS) &: FORCE
	MAKEFLAGS= $(MAKE) LEVEL=asd_fe ECO_NAME=$(ECO_NAME) ECO_PERIOD_PS=$(ECO_PERIOD_PS) eco eco-abstract
