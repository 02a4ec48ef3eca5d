# Clock tree and repair after it

source flow/setup.tcl
source flow/clock.tcl
source flow/strays.tcl
read_db $::env(IN_DB)
read_timing_views
read_constraints $::env(SDC_FUNC)
set_wire_parasitics
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# Take the SRAM clock pins off the register tree
# The tree builder would put them on its macro tree, far ahead of the registers.
set sram_pins [unhook_macro_pins $::env(SRAM_MASTERS) {rclk wclk}]
puts "cts: [llength $sram_pins] SRAM clock pins taken off the tree"

# Take the partition clock pins off too, for a branch of their own
set partition_pins [unhook_macro_pins [dict keys $::env(PARTITION_LATENCY)] {clk_core}]
puts "cts: [llength $partition_pins] partition clock pins taken off the tree"

# Twin the clock gates whose registers lie across a block from them
if {[llength $::env(CTS_SLEW_BLOCKS)] > 0} {
  split_gates_by_side $::env(CTS_SLEW_BLOCKS) clk_core_gate_twin
}

# Build the register tree
repair_clock_inverters
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) {*}$::env(CTS_OPTIONS) \
  -apply_ndr none -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

# Legalise the tree builder's buffers where blocks part the tree's nets
# Built without regard to the blocks, the top's tree stood buffers on FE,
# where they belong to neither side, and legalised them south or north of
# it only after the slew repair: release run S's top tree stage found no net
# across FE, and its placed tree had 16 nets of the top's own trees with
# loads on both sides, 11 with two or more across (among them the
# statistics counters' root nets, which drove two buffers across FE each).
if {[llength $::env(CTS_SLEW_BLOCKS)] > 0} {
  detailed_placement -max_displacement {2000 400}
}
estimate_parasitics -placement
report_register_spread "after the tree builder"

# Balance the branches
# The tree builder gives each clock gate's tree its own insertion delay and
# balances them only coarsely (gate means 249 to 330 ps at SS in ROW, run 11).
# Long leaf nets are split first. Every gate's branch is then padded up to
# the latest leaf, and every leaf after it.
set macros [concat $::env(SRAM_MASTERS) [dict keys $::env(PARTITION_LATENCY)]]
split_leaves $macros $::env(CTS_LEAF_SPAN) $::env(CTS_LEAF_DIAMETER) $::env(CTS_LEAF_SIZE) $::env(CTS_LEAF_BUFFER) clk_core_split
estimate_parasitics -placement
report_tree_slew "after the tree builder" $::env(CTS_SLEW_TARGET)
# A buffer is put only where the registers below it stay before the latest
# leaf mean, which sets the balanced tree's arrival, by at most the
# allowance: buffering FE's nets on the way to registers 150 um from their
# leaf buffer made its latest register 102 ps later (run 20a).
# The estimate is taken again first: read straight after the split, the
# latest leaf mean came out 40.6 ps early in ROW (266.8 against 307.3 ps,
# run 20b).
estimate_parasitics -placement
set cap [expr {[tcl::mathfunc::max {*}[lmap branch [clock_branches $macros leaf] {mean_arrival [lindex $branch 1]}]] + $::env(CTS_SLEW_ALLOWANCE_PS)}]
repair_tree_slew $::env(CTS_SLEW_TARGET) $::env(CTS_SLEW_SPAN) $::env(CTS_SLEW_REACH) $::env(CTS_SLEW_BUFFER) clk_core_slew $cap \
  "" 8 {estimate_parasitics -placement} $::env(CTS_SLEW_LENGTH) $::env(CTS_SLEW_BLOCKS)
move_long_drivers $::env(CTS_SLEW_LENGTH)
estimate_parasitics -placement
report_register_spread "after the slew repair"
set leaves [clock_branches $macros leaf]
set target [tcl::mathfunc::max {*}[lmap branch $leaves {mean_arrival [lindex $branch 1]}]]
balance_branches [clock_branches $macros gate] $target $::env(CTS_BALANCE_WINDOW) $::env(CTS_DELAY_CELL) $::env(CTS_DELAY_SIZES) clk_core_gate_delay
balance_branches [clock_branches $macros leaf] $target $::env(CTS_BALANCE_WINDOW) $::env(CTS_DELAY_CELL) $::env(CTS_DELAY_SIZES) clk_core_leaf_delay
set spread [report_register_spread "after balancing"]
if {$spread > $::env(CTS_SPREAD_LIMIT)} {
  error "cts: the registers spread [format %.1f $spread] ps at SS, over the $::env(CTS_SPREAD_LIMIT) ps that the level allows"
}

# Hang the SRAMs on their own branch, ahead of the registers
if {[llength $sram_pins] > 0} {
  set clock_net [[[ord::get_db_block] findBTerm clk_core] getNet]
  hang_macro_pins $sram_pins $clock_net $::env(SRAM_LEAD_PS) $::env(CTS_ROOT_BUFFER) BUFx4_ASAP7_75t_L clk_core_sram $::env(SRAM_LEAF_BUFFER)
}

# Balance the partitions' registers against the top's own
if {[llength $partition_pins] > 0} {
  source flow/clock_partitions.tcl
  set latencies [read_partition_latencies $::env(PARTITION_LATENCY)]
  set clock_net [[[ord::get_db_block] findBTerm clk_core] getNet]
  hang_partition_pins $partition_pins $clock_net $latencies $::env(CLOCK_TARGET_PS) $::env(CTS_ROOT_BUFFER) BUFx4_ASAP7_75t_L clk_core_partition
}
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
report_tree_slew "of the built tree" $::env(CTS_SLEW_TARGET)

# Time against the built tree
# The port budgets follow the registers' mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

# Leave scan enable free
# Shift paths then get hold repair, and the enable net gets buffered.
unset_case_analysis [get_ports scan_en]

puts "cts: before repair"
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair slew, capacitance and fanout, then setup and hold
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes 10000

# Stop hold repair at its buffer budget and go on with what is left
# The misses then show in the report below and at sign-off.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
  puts "cts: hold repair stopped: $message"
}
pull_in_strays 30 64 1
detailed_placement -max_displacement {2000 400}
if {$::env(CTS_MIRRORING)} {
  optimize_mirroring
}
check_placement -verbose
global_connect

puts "cts: after repair"
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(OUT_DB)
