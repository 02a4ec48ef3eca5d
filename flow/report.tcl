# Placement and final report

source flow/setup.tcl
read_db $::env(IN_DB)
read_timing_views

# Time the routed level against its tree and extracted parasitics
# The parasitics come first, since the port budgets' reference register is
# chosen when the constraints are read.
set routed [expr {[info exists ::env(IN_SPEF)] && $::env(IN_SPEF) ne ""}]
if {$routed} {
  set ::clock_tree_built 1
}
if {$routed} {
  read_spef -corner ss $::env(IN_SPEF)
  read_spef -corner ff $::env(IN_SPEF)
}
read_constraints $::env(SDC_FUNC)
if {$routed} {
  set_propagated_clock [all_clocks]
} else {
  set_wire_parasitics
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set report [open $::env(REPORT) w]

# Count cells, taps, macros and threshold voltages
# Fill and decap cells are left out.
set fill [expr {[info exists ::env(FILL_CELLS)] ? $::env(FILL_CELLS) : {}}]
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] in $fill} {
    continue
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set die [$block getDieArea]
puts $report "level      $::env(LEVEL)"
puts $report [format "die        %.3f x %.3f um" [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}]]
puts $report [format "core       %.3f x %.3f um" [expr {[$core dx] / 1000.0}] [expr {[$core dy] / 1000.0}]]
puts $report "cells      $cells (without taps and macros)"
puts $report [format "cell area  %.1f um2" $cell_area]
puts $report [format "tap area   %.1f um2" $tap_area]
puts $report [format "macro area %.1f um2" $macro_area]
puts $report [format "utilization %.1f%% (cells, taps and macros over the core)" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $report [format "slvt       %d cells, %.1f%%" $slvt [expr {100.0 * $slvt / max($cells, 1)}]]

# Report setup at the slow corner and hold at both
# Before the tree, clocks are ideal and hold is a placement estimate only.
set clocks [expr {$routed ? "propagated clocks, extracted" : "ideal clocks"}]
puts $report [format "setup wns  %.1f ps at ss (%s)" [sta::worst_slack -corner ss -max] $clocks]
puts $report [format "setup tns  %.1f ps at ss" [sta::total_negative_slack -corner ss -max]]
puts $report [format "hold wns   %.1f ps at ff (%s)" [sta::worst_slack -corner ff -min] $clocks]
puts $report [format "hold wns   %.1f ps at ss (%s)" [sta::worst_slack -corner ss -min] $clocks]
puts $report [format "hold tns   %.1f ps at ff" [sta::total_negative_slack -corner ff -min]]
close $report

# Keep the worst paths in the log
report_checks -path_delay max -corner ss -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner ff -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
