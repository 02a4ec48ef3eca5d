# Timing ECO on a routed level

source flow/setup.tcl
source flow/strays.tcl
read_db $::env(IN_DB)
read_timing_views
set block [ord::get_db_block]
set out [file rootname $::env(OUT_DB)]
set report [open $::env(REPORT) w]
set started [clock seconds]

source flow/eco_common.tcl

read_timing $::env(IN_SPEF)
set_wire_parasitics

# Give the top's global router M8 with no capacity, as its global route stage does
if {$::env(ROUTING_LAYERS_GLOBAL) ne ""} {
  set_routing_layers -signal $::env(ROUTING_LAYERS_GLOBAL) -clock $::env(CLOCK_LAYERS)
  set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTING_ADJUSTMENT)
  set_global_routing_layer_adjustment $::env(ROUTING_LAYER_CLOSED) 1.0
} else {
  set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
  set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTING_ADJUSTMENT)
}
record "level $::env(LEVEL), period $::core_period ps, repairs $::env(ECO_REPAIRS), from $::env(IN_DB)"
record_timing "before (extracted, as read)"

# Note every cell's place and master, and every net's pins
# Fill is left out, since it is taken out and placed again.
set fill $::env(FILL_CELLS)
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill} {
    continue
  }
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

remove_fillers
set repairs $::env(ECO_REPAIRS)
foreach repair $repairs {
  if {$repair ni {clock clockmove clockslew clockvt sramvt partitions partitionsvt design vt skewvt drive setup hold holdvt}} {
    error "eco: unknown repair $repair in ECO_REPAIRS (clock, clockmove, clockslew, clockvt, sramvt, partitions, partitionsvt, design, vt, skewvt, drive, setup, hold or holdvt)"
  }
}

# SLVT twin of a cell's master, if the flow may use it
proc slvt_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $name _ASAP7_75t_SL twin]} {
    return NULL
  }
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $twin]} {
      return NULL
    }
  }
  return [[ord::get_db] findMaster $twin]
}

# Cells on an endpoint's worst setup path that can swap, longest stage first
# Each comes with its output pin on the path. Clock buffers are left alone,
# since a faster leaf moves the tree's skew and the SRAM lead.
proc swap_candidates {path_end tried} {
  set stages {}
  set pins [[$path_end path] pins]
  for {set index 0} {$index < [llength $pins] - 1} {incr index} {
    set pin [lindex $pins $index]
    if {[sta::pin_direction $pin] ne "output" || [sta::is_clock $pin]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [$inst getName] in $tried || [slvt_twin $inst] eq "NULL"} {
      continue
    }
    set delay [expr {[get_property $pin arrival_max_rise] - [get_property [lindex $pins [expr {$index + 1}]] arrival_max_rise]}]
    lappend stages [list $delay $inst $pin]
  }
  return [lmap stage [lsort -real -decreasing -index 0 $stages] {lrange $stage 1 2}]
}

# Swap thresholds by slack, one cell at a time
# A swap stays if it raises the endpoint's setup slack and leaves hold at the
# cell's output at least at the hold margin or where it was.
proc swap_thresholds {margin} {
  set swapped 0
  set tried {}
  set exhausted {}
  while {1} {
    set path_end ""
    foreach candidate [find_timing_paths -path_delay max -corner ss -group_path_count 10000 -slack_max [expr {$margin - 1e-3}]] {
      if {[get_full_name [$candidate pin]] ni $exhausted} {
        set path_end $candidate
        break
      }
    }
    if {$path_end eq ""} {
      break
    }
    set endpoint [$path_end pin]
    set cells [swap_candidates $path_end $tried]
    if {![llength $cells]} {
      lappend exhausted [get_full_name $endpoint]
      continue
    }
    lassign [lindex $cells 0] inst output
    lappend tried [$inst getName]
    set master [$inst getMaster]
    set setup_before [get_property $endpoint slack_max]
    set hold_before [get_property $output slack_min]
    $inst swapMaster [slvt_twin $inst]
    set setup_after [get_property $endpoint slack_max]
    set hold_after [get_property $output slack_min]
    if {$setup_after > $setup_before + 0.1 && $hold_after >= min($hold_before, $::env(HOLD_MARGIN))} {
      incr swapped
    } else {
      $inst swapMaster $master
    }
  }

  # Time again from scratch
  # After swaps by odb the timer's worst slack kept a stale -370 ps at 1.00 ns
  # on ROW while every path met, so the next report would be wrong.
  sta::arrivals_invalid
  record "threshold swaps: $swapped cells to SLVT, [llength $tried] tried, [llength $exhausted] endpoints left with no swap to make"
}

# Swap the drivers of slew misses to SLVT in place
# The stronger twin shares the footprint, so no wire changes. FE's one slew
# miss after its global route margins stood at 320.9 ps (run 15).
proc swap_slew_drivers {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set swapped {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set inst [sta::sta_to_db_inst [[lindex $driver 0] instance]]
    if {$inst eq "NULL" || [$inst getName] in $swapped} {
      continue
    }
    set twin [vt_twin $inst SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      lappend swapped [$inst getName]
    }
  }
  sta::arrivals_invalid
  record "slew: [llength $swapped] drivers swapped to SLVT in place ([join $swapped {, }])"
}

# Balance the clock tree by threshold swaps in place
# Swapping a tree buffer to its twin moves the registers below it by a few
# ps without a new wire, which suits a level whose new nets do not route
# (FE, runs 13 and 15) and a second round on extracted parasitics (ROW).
# Setup and hold are then repaired against the balanced tree.
if {"clockslew" in $repairs} {
  source flow/clock.tcl
  source flow/clock_close.tcl
  record "clockslew: [speed_tree_drivers $::env(CLOSE_CLOCK_SLEW_PS)] threshold swaps on drivers of tree nets over $::env(CLOSE_CLOCK_SLEW_PS) ps at SS"
  record_timing "after tree slew threshold swaps (as read)"
}
if {"clockvt" in $repairs} {
  source flow/clock.tcl
  source flow/clock_close.tcl
  balance_registers_vt [concat $::env(SRAM_MASTERS) [dict keys $::env(PARTITION_LATENCY)]] $::env(CLOSE_CLOCK_WINDOW)
  record_timing "after tree threshold swaps (as read)"
}
if {"sramvt" in $repairs} {
  source flow/clock.tcl
  source flow/clock_close.tcl
  sram_lead_vt $::env(SRAM_MASTERS) $::env(SRAM_LEAD_PS) $::env(SRAM_LEAD_WINDOW_PS)
  record_timing "after SRAM branch threshold swaps (as read)"
}

# Swap thresholds in place first
# An LVT or RVT cell and its SLVT twin share the footprint and pins, so the
# swap needs no placement and no new wire. The swaps are made here, by odb,
# because the resizer's own swap on a routed database crashes outside an
# incremental global route, and the incremental route unroutes every net of a swapped cell.
if {"vt" in $repairs || "setup" in $repairs} {
  swap_thresholds $::env(SETUP_MARGIN)
  record_timing "after threshold swaps (as read)"
}

# Pull late registers towards the level's mean by SLVT delay cells in place
# Routed, FE's egress branches arrive later than the placed tree's estimate
# had them, and three port registers stood 58.8 ps after the port registers'
# mean against sign-off's 52 ps (run 15), behind three delay cells that the
# tree stage had put in front of their branch while it was early. The delay
# cells on the path of each register that lies more than `limit` ps after
# the registers' mean at SS take their SLVT twins, nearest the register
# first, until it lies within the limit. The twins share the footprint, so
# no wire changes.
proc pull_late_registers {limit} {
  source flow/clock.tcl
  set pins [register_clock_pins [concat $::env(SRAM_MASTERS) [dict keys $::env(PARTITION_LATENCY)]]]
  set swapped {}
  set exhausted {}
  set latest ""
  for {set step 0} {$step < 1000} {incr step} {
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
    set latest ""
    set late 0.0
    foreach pin $pins arrival $arrivals {
      if {$arrival > $late && [get_full_name $pin] ni $exhausted} {
        set late $arrival
        set latest $pin
      }
    }
    if {$latest eq "" || $late - $mean <= $limit} {
      break
    }
    set candidate ""
    set net [[sta::sta_to_db_pin $latest] getNet]
    while {$net ne "NULL" && $candidate eq ""} {
      set driver [driver_iterm $net]
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      if {[string match clk_core_partition_* [$inst getName]]} {
        # The top's head and partition branches feed whole trees: swapping one
        # took every register of the top 38 ps earlier in run 17b.
        break
      }
      if {[string match *_delay_* [$inst getName]] && [$inst getName] ni $swapped && [vt_twin $inst SL] ne "NULL"} {
        set candidate $inst
        break
      }
      set input [clock_input $inst]
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
    if {$candidate eq ""} {
      lappend exhausted [get_full_name $latest]
      continue
    }
    $candidate swapMaster [vt_twin $candidate SL]
    lappend swapped [$candidate getName]
  }
  sta::arrivals_invalid
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
  record [format "skew: %d delay cells swapped to SLVT in place, %d registers left over the limit with no cell to swap; registers %.1f to %.1f ps at SS, mean %.1f ps" \
    [llength $swapped] [llength $exhausted] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
}
if {"skewvt" in $repairs} {
  pull_late_registers $::env(CLOSE_SKEW_PS)
  record_timing "after skew swaps (as read)"
}

# Narrow the partitions' means by threshold swaps on their branches, in place
# The specification's limit is 15 ps between the partitions' register means
# and the top's own; the round aims at half of it, on its figure of late
# arrivals, which lies 5% over the midway figure that flat timing judges.
if {"partitionsvt" in $repairs} {
  source flow/clock.tcl
  source flow/clock_close.tcl
  source flow/clock_partitions.tcl
  balance_partitions_vt [read_partition_latencies $::env(PARTITION_LATENCY)] 7.5 $::env(CLOSE_CLOCK_SLEW_PS)
  record_timing "after partition branch threshold swaps (as read)"
}

if {"drive" in $repairs} {
  swap_slew_drivers
  record_timing "after slew swaps (as read)"
}

# Repair with scan enable free, as the flow does
unset_case_analysis [get_ports scan_en]
if {"holdvt" in $repairs} {
  swap_hold_cells $::env(HOLD_MARGIN)
  record_timing "after hold swaps (as read)"
}
global_route -start_incremental

# Move the drivers of slow tree nets towards their loads
# Their nets route inside the incremental route. FE takes this, with
# clockslew, in a first round of its own, so that its second round balances
# the tree and repairs hold on the moved tree's extracted parasitics.
if {"clockmove" in $repairs} {
  source flow/clock.tcl
  source flow/clock_close.tcl
  record "clockmove: [move_tree_drivers $::env(CLOSE_CLOCK_SLEW_PS)] drivers of tree nets over $::env(CLOSE_CLOCK_SLEW_PS) ps at SS moved"
}

# Upsize the drivers of tree nets that the threshold swaps left slow
# and that did not move
# The larger cells have other pins, so their nets route inside the
# incremental route.
if {"clockslew" in $repairs} {
  record "clockslew: [size_tree_drivers $::env(CLOSE_CLOCK_SLEW_PS) $::env(CLOSE_CLOCK_SIZES) $::moved_tree_drivers] drivers of tree nets over $::env(CLOSE_CLOCK_SLEW_PS) ps at SS upsized"
  record_timing "after tree slew upsizing (as read)"
}

# Pad early clock branches
# Routed, FE's gate branches arrived 7 to 36 ps later than the placed tree's
# estimate had them, and its registers spread 54 ps (run 13). Setup and hold
# are then repaired against the padded tree. The new cells change nets, so
# they are made inside the incremental route.
if {"clock" in $repairs} {
  source flow/clock.tcl
  source flow/clock_close.tcl
  pad_to_window $::env(SRAM_MASTERS) $::env(CLOSE_CLOCK_WINDOW) $::env(CTS_DELAY_CELL) clk_core_close_delay
  sta::arrivals_invalid
  if {[[ord::get_db_block] findInst clk_core_sram_root] ne "NULL"} {
    trim_sram_lead $::env(SRAM_MASTERS) $::env(SRAM_LEAD_PS) $::env(CTS_DELAY_CELL) clk_core_sram_close_delay
  }
  record_timing "after clock padding (as read, new nets unextracted)"
}

# Bring the partitions' means to the top's own registers
if {"partitions" in $repairs} {
  source flow/clock.tcl
  source flow/clock_close.tcl
  source flow/clock_partitions.tcl
  set latencies [read_partition_latencies $::env(PARTITION_LATENCY)]
  pad_partitions $latencies $::env(CTS_DELAY_CELL) $::env(CTS_DELAY_SIZES) clk_core_partition_close
  record_timing "after partition padding (as read, new nets unextracted)"
}

# Repair slew, capacitance and fanout on the extracted parasitics
if {"design" in $repairs} {
  repair_design -slew_margin 10 -cap_margin 10
}

# Size in place, then buffer, only where setup still fails
if {"setup" in $repairs} {
  if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -sequence "sizeup,swap" -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp \
      -repair_tns 100 -max_passes 10000
  }
  if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_vt_swap -skip_crit_vt_swap -repair_tns 100 -max_passes 10000
  }
}

# Stop hold repair at its buffer budget, as the flow does
if {"hold" in $repairs} {
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
    record "hold repair stopped: $message"
  }
}

# Repair slew again on the nets that hold buffers now load
# After ROW's closing round two pins stood at 333 ps against the 320 ps limit,
# behind a scan flop, which the resizer may not size. Where the timer still
# sees a slew miss, its driver takes the next drive strength.
proc upsize_slew_drivers {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set upsized {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set inst [sta::sta_to_db_inst [[lindex $driver 0] instance]]
    if {$inst eq "NULL" || [$inst getName] in $upsized} {
      continue
    }
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*x)(\d+)(_ASAP7_75t_.*)$} $name -> stem drive tail]} {
      continue
    }
    for {set next [expr {$drive + 1}]} {$next <= 4} {incr next} {
      set master [[ord::get_db] findMaster $stem$next$tail]
      if {$master ne "NULL"} {
        $inst swapMaster $master
        lappend upsized [$inst getName]
        break
      }
    }
  }
  record "slew: [llength $upsized] drivers upsized ([join $upsized {, }])"
}
if {"design" in $repairs} {
  repair_design -slew_margin 10 -cap_margin 10
  upsize_slew_drivers

  # Repair hold again behind the upsized drivers
  # A faster driver shortens its hold paths: after the top's closing round
  # upsized four statistics counters, one scan path missed hold by 11.3 ps
  # that the hold repair had met (run 14).
  if {"hold" in $repairs} {
    if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
      record "hold repair after upsizing stopped: $message"
    }
  }
}
set_case_analysis 0 [get_ports scan_en]
record_timing "after the edits (as read, new nets estimated)"

# Legalise the new, resized and moved cells only
# Every other cell is locked for the step and set back to PLACED after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
    continue
  }
  lassign [dict get $before $name] master location
  if {$master eq [$inst getMaster] && $location eq [$inst getLocation]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
pull_in_strays 30 64 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Compare the masters' pins, to find swaps that keep every pin in place
proc same_pins {old new} {
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    return 0
  }
  foreach mterm [$old getMTerms] {
    set twin [$new findMTerm [$mterm getName]]
    if {$twin eq "NULL"} {
      return 0
    }
    set shapes {}
    foreach {term} [list $mterm $twin] {
      set boxes {}
      foreach mpin [$term getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      lappend shapes [lsort $boxes]
    }
    if {[lindex $shapes 0] ne [lindex $shapes 1]} {
      return 0
    }
  }
  return 1
}

# Count the changes and find the nets to route again
set added 0
set swapped 0
set resized 0
set moved 0
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] in $fill} {
    continue
  }
  if {![dict exists $before $name]} {
    incr added
    set touched 1
  } else {
    lassign [dict get $before $name] master location orient
    set touched [expr {$location ne [$inst getLocation] || $orient ne [$inst getOrient]}]
    if {$touched} {
      incr moved
    }
    if {$master ne [$inst getMaster]} {
      if {[same_pins $master [$inst getMaster]]} {
        incr swapped
      } else {
        incr resized
        set touched 1
      }
    }
  }
  if {$touched} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
}
set removed 0
dict for {name state} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed $name $net
  }
}
record "cells: $added added, $removed removed, $swapped swapped in place, $resized resized, $moved moved"

# Unroute the changed nets
# The router keeps a net's old wire otherwise, and it no longer reaches the
# pins (unroute is in flow/eco_common.tcl).
dict for {name net} $changed {
  unroute $net
}
global_route -end_incremental -congestion_report_file $out.congestion.rpt
global_connect

# Count every net left without a wire
# The incremental global route also unroutes nets that it saw change.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
record "nets: [dict size $changed] with changed or moved pins, $unrouted without a wire to route"

# Route the changed nets in detail
# A pin without an access point (DRT-1231) is handled in route_in_detail
# (flow/eco_common.tcl).
file delete -force $out.drc.rpt
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set attempts 0
if {$unrouted > 0} {
  set attempts [route_in_detail $out.drc.rpt]
}
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}
proc count_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}
set violations [count_violations $out.drc.rpt]
# A route that leaves violations is routed again in a fresh session
# The top's first closing round of run 17 left 70 violations in the record
# queue's region after its rerun for DRT-1231, and one more detailed route on
# that database in a new session ended with none. Run 18's first top round
# left 66 at the new hold buffers, the same 66 after each of three more passes
# in the round's own session, and also after every net within 1 um of them had
# been unrouted (scratch run); one detailed route in a new session on that
# database ended with none in 91 s. What the router keeps from its earlier
# calls in the round's session was not traced inside the tool. So the round
# writes its database and routes it in a new session (flow/eco_reroute.tcl),
# which ends the round and fails if any violation is left.
if {$unrouted == 0} {
  record "router: not run, no net to route"
} else {
  record "router: $violations violations, $attempts reruns after DRT-1231"
}
if {$violations > 0} {
  write_db $out.reroute.odb
  record "router: routed again in a new session from $out.reroute.odb"
  close $report
  set ::env(IN_DB) $out.reroute.odb
  set ::env(ECO_STARTED) $started
  exec [info nameofexecutable] -exit -no_init -no_splash -threads $::env(THREADS) flow/eco_reroute.tcl >@ stdout 2>@ stderr
  exit
}

finish_round
