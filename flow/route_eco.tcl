# Timing ECO on the routed level

source flow/setup.tcl
read_db $::env(IN_DB)
set block [ord::get_db_block]

# Rename nets that share an instance's name
# Verilog and SPEF readers keep wires and cells in one name space, and the
# clock branch buffers name their output nets after themselves.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_clock"
  }
}

# Time against the built tree
read_timing_views
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTING_ADJUSTMENT)

# Time on extracted parasitics, the one rule set at both corners
proc annotate {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $::env(OUT_DB)].$name.spef
  write_spef $spef
  read_spef -corner ss $spef
  read_spef -corner ff $spef
}
define_process_corner -ext_model_index 0 X
annotate before
set_wire_parasitics
puts "route_eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair hold, then setup, on the extracted parasitics
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
  puts "route_eco: hold repair stopped: $message"
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes 10000
detailed_placement -max_displacement {2000 400}
check_placement -verbose
global_connect

# Route every signal net again
# An incremental route of the changed nets left guides that the detailed
# router could not follow on untouched nets (pin not visited, then a crash).
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "route_eco: $unrouted nets to route again"
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file [file rootname $::env(OUT_DB)].congestion.rpt

# Route in detail
detailed_route -output_drc [file rootname $::env(OUT_DB)].drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "route_eco: nets are left unrouted"
}

# Report on fresh parasitics
annotate after
puts "route_eco: after"
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(OUT_DB)
