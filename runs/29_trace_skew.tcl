# Probe of run 29d: the ends of a level's register spread at SS on its routed database
# Not part of the flow. Run as IN_DB=build/LEVEL/final.odb IN_SPEF=build/LEVEL/final.spef make LEVEL=LEVEL explore SCRIPT=runs/29_trace_skew.tcl
source flow/setup.tcl
source flow/clock.tcl
source flow/clock_close.tcl
read_db $::env(IN_DB)
read_timing_views
set ::clock_tree_built 1
read_spef -corner ss $::env(IN_SPEF)
read_spef -corner ff $::env(IN_SPEF)
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set pins [register_clock_pins $::env(SRAM_MASTERS)]
set rows {}
foreach pin $pins {
  set late [get_property $pin arrival_max_rise]
  lappend rows [list [get_full_name $pin] $late]
}
set rows [lsort -real -index 1 $rows]
set n [llength $rows]
puts "trace: $n register clock pins, late arrival at SS"
# mid arrival for the 40 earliest and 40 latest by late arrival
set ends [concat [lrange $rows 0 39] [lrange $rows end-39 end]]
set mids {}
foreach row $ends {
  lassign [ss_arrivals [get_pins [lindex $row 0]]] early late
  lappend mids [list [lindex $row 0] [expr {($early + $late) / 2.0}] $late]
}
set mids [lsort -real -index 1 $mids]
foreach row [lrange $mids 0 9] { puts [format "trace: early %-60s mid %.1f late %.1f" {*}$row] }
foreach row [lrange $mids end-9 end] { puts [format "trace: late  %-60s mid %.1f late %.1f" {*}$row] }
proc walk {pin_name} {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set net [$iterm getNet]
  set out {}
  while {$net ne "NULL"} {
    set driver [driver_iterm $net]
    if {$driver eq ""} { break }
    set inst [$driver getInst]
    set opin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    lassign [$inst getLocation] x y
    set input [clock_input $inst]
    set in_slew ""
    if {$input ne "NULL"} {
      set ipin [get_pins [$inst getName]/[[$input getMTerm] getName]]
      set in_arr [get_property $ipin arrival_max_rise]
      set in_slew [get_property $ipin slew_max_rise]
    } else { set in_arr 0 }
    lappend out [format "  %-48s %-22s at (%.1f, %.1f) in %.1f out %.1f slew_in %s fanout %d" [$inst getName] [[$inst getMaster] getName] [expr {$x/1000.0}] [expr {$y/1000.0}] $in_arr [get_property $opin arrival_max_rise] $in_slew [llength [$net getITerms]]]
    if {$input eq "NULL"} { break }
    set net [$input getNet]
  }
  return $out
}
foreach row [concat [lrange $mids 0 2] [lrange $mids end-2 end]] {
  puts "trace: path to [lindex $row 0] (mid [format %.1f [lindex $row 1]])"
  foreach line [walk [lindex $row 0]] { puts "trace: $line" }
}
# Histogram of mid arrivals is costly; late arrival histogram of all pins
set bins [dict create]
foreach row $rows { dict incr bins [expr {int([lindex $row 1] / 5) * 5}] }
foreach bin [lsort -integer [dict keys $bins]] { puts "trace: late $bin ps: [dict get $bins $bin]" }
