# Flow checks for CI

source flow/setup.tcl
read_db $::env(IN_DB)
set block [ord::get_db_block]
set failures 0

# Count a failed check
proc fail {message} {
  puts "ci: FAIL $message"
  incr ::failures
}

# Constraints name only what exists
set sdc $::env(SDC)
read_timing_views
if {[catch {read_constraints $sdc} message]} {
  fail $message
} else {
  puts "ci: pass $sdc matches the design"
}
set_wire_parasitics
estimate_parasitics -placement

# Free the scan enable in shift mode
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would leave every gated flop unclocked here.
# The freed enable then needs an arrival of its own, which the mode's case analysis made unnecessary.
if {$::env(MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock clk_core 0 [get_ports scan_en]
}

# Every endpoint is constrained
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_report [utl::teeStringEnd]
if {[regexp {[Ww]arning|unconstrained|unclocked|loop} $setup_report]} {
  fail "check_setup reports problems in $sdc"
} else {
  puts "ci: pass check_setup is clean"
}
utl::teeStringBegin
report_checks -unconstrained -path_delay max -format end -group_path_count 10
set unconstrained_report [utl::teeStringEnd]
if {[regexp {\(unconstrained\)|unconstrained} $unconstrained_report]} {
  fail "report_checks -unconstrained lists unconstrained paths"
} else {
  puts "ci: pass no unconstrained path"
}

# Macros are placed, inside the core, on the grid and apart
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros [list]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail "$name is off the manufacturing grid"
  }
}
set count [llength $macros]
for {set i 0} {$i < $count} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
puts "ci: checked $count macros"

# Every supply pin is on its supply net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "ci: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 0} {
  fail "$unconnected supply pins are not connected"
} else {
  puts "ci: pass every supply pin is connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "check_power_grid $net: $message"
  } else {
    puts "ci: pass check_power_grid $net"
  }
}

# Verdict
if {$failures > 0} {
  puts "ci: $failures checks failed"
  exit 1
}
puts "ci: every flow check passed"
