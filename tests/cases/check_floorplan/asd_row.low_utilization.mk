# ROW partition settings, copied with a utilization of 45% against the target of 53%

# Synthesis
TOP         := asd_row
RTL_FILES   := rtl/common/asd_clock_gate.sv rtl/common/asd_sram_128x64.sv $(sort $(wildcard rtl/row/*.sv))
PARAMS      := BUCKETS=512
BLACKBOXES  :=
CELL_ESTIMATE := 23000

# Floorplan
# The height holds two macros (67.2 um) with rows above and below, and sets the top at 1.6:1.
# The width follows from the area.
UTILIZATION   := 0.45
CORE_HEIGHT   := 79.92
CORE_MARGIN_X := 0.432
CORE_MARGIN_Y := 1.08

# Power grid
PDN_TCL := flow/pdn_partition.tcl

# Scan
SCAN_CHAINS := 4

# Placement
PLACE_DENSITY := 0.62
ROUTING_LAYERS := M2-M6
