# Timing ECO on the routed level

source flow/setup.tcl
read_db $::env(IN_DB)
read_timing_views
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTING_ADJUSTMENT)

# Time on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "route_eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# Note every instance's place and master
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair hold, then setup, on the routed nets
global_route -start_incremental
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
  puts "route_eco: hold repair stopped: $message"
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes 10000
detailed_placement -max_displacement {2000 400}
check_placement -verbose

# Unroute every net on a new, moved or resized instance
# The router keeps the old wires of a net otherwise, and they no longer reach its pins.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "route_eco: [dict size $touched] nets to route again"
global_route -end_incremental
global_connect

# Route the changed nets
detailed_route -output_drc [file rootname $::env(OUT_DB)].drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "route_eco: nets are left unrouted"
}

# Report on fresh parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "route_eco: after"
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(OUT_DB)
