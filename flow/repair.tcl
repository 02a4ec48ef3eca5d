# Timing repair

source flow/setup.tcl
source flow/strays.tcl
read_db $::env(IN_DB)
read_timing_views
read_constraints $::env(SDC_FUNC)
set_wire_parasitics
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

puts "repair: before"
report_worst_slack -max
report_tns

# Buffer the ports, so that no port meets logic directly
# Sign-off wants a buffer at every port: without one on the 542 ports wired
# straight to a partition's pins, its electrical check failed (run 17).
buffer_ports

# Repair slew, capacitance and fanout
repair_design -slew_margin 10 -cap_margin 10

# Repair setup at the slow corner
# Hold waits for the clock tree, because ideal clocks give no useful hold figure.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes 10000
pull_in_strays 30 64 1
global_connect

puts "repair: after"
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min

write_db $::env(OUT_DB)
