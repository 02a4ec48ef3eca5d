# Probe of run 30: the top's tree nets whose pins lie on both sides of FE
# Not part of the flow. Run as IN_DB=build/asd_top/4_cts.odb make LEVEL=asd_top explore SCRIPT=runs/30_sides.tcl,
# with IN_SPEF as well on a routed database for the slew at SS on its parasitics.
source flow/setup.tcl
source flow/clock.tcl
read_db $::env(IN_DB)
read_timing_views
set routed [info exists ::env(IN_SPEF)]
if {$routed} {
  set ::clock_tree_built 1
  read_spef -corner ss $::env(IN_SPEF)
  read_spef -corner ff $::env(IN_SPEF)
} else {
  set_wire_parasitics
}
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
if {!$routed} {
  estimate_parasitics -placement
}
lassign [lindex [block_boxes asd_fe] 0] x0 y0 x1 y1
puts [format "probe: FE from y %.2f to %.2f um" [expr {$y0 / 1000.0}] [expr {$y1 / 1000.0}]]

# Name the side of FE that a pin lies on
proc side_of {iterm} {
  upvar #0 y0 y0 y1 y1
  lassign [$iterm getAvgXY] ok x y
  if {$y > $y1} {
    return N
  }
  if {$y < $y0} {
    return S
  }
  return F
}

# Report each tree net with pins on both sides
set nets [clock_tree_nets]
set both 0
foreach net $nets {
  set driver [driver_iterm $net]
  if {$driver eq ""} {
    continue
  }
  set counts [dict create N 0 S 0 F 0]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      dict incr counts [side_of $iterm]
    }
  }
  set side [side_of $driver]
  set across [expr {$side eq "N" ? [dict get $counts S] : ($side eq "S" ? [dict get $counts N] : 0)}]
  if {$across == 0 && $side ne "F"} {
    continue
  }
  incr both
  set rule [$net getNonDefaultRule]
  set rule [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
  lassign [$driver getAvgXY] ok dx dy
  puts [format "probe: %-52s driver %-44s %s at (%.1f, %.1f), loads N %d S %d, rule %s, %.1f ps at SS" \
    [$net getName] "[[$driver getInst] getName] [[[$driver getInst] getMaster] getName]" $side \
    [expr {$dx / 1000.0}] [expr {$dy / 1000.0}] [dict get $counts N] [dict get $counts S] $rule [load_slew $net]]
}
puts "probe: [llength $nets] tree nets, $both with a driver across FE from some of its loads or on FE"
