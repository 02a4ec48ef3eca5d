# Global route and repair on its parasitics

source flow/setup.tcl
source flow/strays.tcl
read_db $::env(IN_DB)
read_timing_views
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_wire_parasitics
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTING_ADJUSTMENT)

# Route
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file [file rootname $::env(OUT_DB)].congestion.rpt
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

puts "route_global: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on the routed estimate
# Long nets route with more capacitance than the global route estimates
# (FE, run 13: routed over estimated wire capacitance median 1.19, 90th
# percentile 1.40, on nets over 10 fF), so the level's margin covers that.
repair_design -slew_margin $::env(GR_SLEW_MARGIN) -cap_margin $::env(GR_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes 10000
if {[catch {repair_timing -hold -hold_margin $::env(GR_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
  puts "route_global: hold repair stopped: $message"
}
global_route -start_incremental
pull_in_strays 30 64 1
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -congestion_report_file [file rootname $::env(OUT_DB)].congestion_repair.rpt
check_placement -verbose
global_connect

puts "route_global: after repair"
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(OUT_DB)
