# Tree nets across a partition, routed ahead of the rest

source flow/setup.tcl
source flow/clock.tcl
read_db $::env(IN_DB)
read_timing_views
read_constraints $::env(SDC_FUNC)

# Pick the tree nets with loads across a partition from their driver
# Only nets between tree cells are taken, so that no later resize of a
# register or macro moves a pin under a wire laid here.
set boxes [block_boxes [dict keys $::env(PARTITION_LATENCY)]]
set names {}
foreach net [clock_tree_nets] {
  set driver [driver_iterm $net]
  if {$driver eq "" || [llength [far_side_loads $net $driver $boxes]] == 0} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|HB|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
    }
  }
  if {$leaf} {
    puts "route_clocks: [$net getName] feeds registers or blocks across a partition, left to the global router"
    continue
  }
  lappend names [$net getName]
}
puts "route_clocks: [llength $names] tree nets across a partition: [join $names {, }]"

# Route them alone
# In the whole design the global router led such nets 40 to 80 um sideways
# to cross FE where M7 was less crowded, and their wire set the clock slew
# (release runs U and V). Routed first, they cross straight, and the global
# router counts their wires as blockage when it routes the rest.
if {[llength $names] > 0} {
  set_routing_layers -signal $::env(ROUTING_LAYERS_GLOBAL) -clock $::env(CLOCK_LAYERS)
  set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTING_ADJUSTMENT)
  set_global_routing_layer_adjustment $::env(ROUTING_LAYER_CLOSED) 1.0
  set_nets_to_route $names
  global_route -congestion_iterations 50 -verbose
  set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
  detailed_route -output_drc [file rootname $::env(OUT_DB)].drc.rpt -droute_end_iter 64 -verbose 1
}

# Check that each has its wire
set block [ord::get_db_block]
foreach name $names {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "route_clocks: $name has no wire"
  }
}
if {[llength $names] > 0} {
  report_wire_length -net $names -detailed_route -verbose
}

write_db $::env(OUT_DB)
