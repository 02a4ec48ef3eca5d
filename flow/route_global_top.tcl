# Global route of the top and repair on its parasitics

source flow/setup.tcl
source flow/strays.tcl
read_db $::env(IN_DB)
read_timing_views
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_wire_parasitics

# Hold the cells of nets routed ahead in place
# Tree nets across a partition come routed from the stage before, and a
# legalisation that moved one of their pins would leave their wire open.
set prerouted {}
set held {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  lappend prerouted $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
}
puts "route_global: [llength $prerouted] nets routed ahead, [llength $held] of their cells held in place"

# Give the router M8 with no capacity
# While M7 is its top layer, the global router counts M7 over a partition as
# unreachable, because M6 is blocked below it, so every net across FE
# overflowed (run 10). With M8 in its range M7 opens, and M8 keeps no signal.
set_routing_layers -signal $::env(ROUTING_LAYERS_GLOBAL) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTING_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(ROUTING_LAYER_CLOSED) 1.0

# Drive the partitions' inputs as their constraints assume
# The partitions are built and their views written with a BUFx4 driving each
# input. A BUFx2 port buffer of the top drove FE's descriptor inputs over
# 31 fF at 213 ps of slew, FE's first cell then took 150 ps, and flat setup
# missed by 45.4 ps at SS there (run 14), where the top's own view of the
# path met. Every BUFx2 or BUFx3 that drives a partition input becomes a BUFx4,
# ahead of the global route, since a resize inside the incremental route
# left the parasitics inconsistent (EST-0104).
set partition_masters [dict keys $::env(PARTITION_LATENCY)]
set upsized {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $partition_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isOutputSignal]} {
        continue
      }
      set driver [$load getInst]
      if {[regexp {^BUFx[23]_ASAP7_75t_(L|R|SL)$} [[$driver getMaster] getName] -> vt] && [$driver getName] ni $upsized} {
        replace_cell [get_cells [$driver getName]] BUFx4_ASAP7_75t_$vt
        lappend upsized [$driver getName]
      }
    }
  }
}
puts "route_global: [llength $upsized] drivers of partition inputs upsized to BUFx4"
detailed_placement -max_displacement {2000 400}
check_placement -verbose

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
global_route -start_incremental

# Long nets route with more capacitance than the global route estimates
# (FE, run 13: routed over estimated wire capacitance median 1.19, 90th
# percentile 1.40, on nets over 10 fF), so the level's margin covers that.
repair_design -slew_margin $::env(GR_SLEW_MARGIN) -cap_margin $::env(GR_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes 10000
if {[catch {repair_timing -hold -hold_margin $::env(GR_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
  puts "route_global: hold repair stopped: $message"
}
pull_in_strays 30 64 1
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -congestion_report_file [file rootname $::env(OUT_DB)].congestion_repair.rpt
check_placement -verbose
global_connect
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set kept 0
foreach net $prerouted {
  if {[$net getWire] ne "NULL"} {
    incr kept
  }
}
puts "route_global: $kept of [llength $prerouted] nets routed ahead keep their wires"

puts "route_global: after repair"
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Check that no signal reached M8
set on_closed 0
foreach net [[ord::get_db_block] getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] eq $::env(ROUTING_LAYER_CLOSED)} {
      incr on_closed
      break
    }
  }
}
if {$on_closed > 0} {
  error "route_global: $on_closed nets have guides on $::env(ROUTING_LAYER_CLOSED)"
}

write_db $::env(OUT_DB)
