# Clock padding for the closing ECO

# Put a delay buffer in front of a tree cell's clock input, or of a list of clock pins, by odb
# The buffer stands beside its first load until the next legalisation, which
# suits an ECO round, where only new cells are placed. Its net takes a name of
# its own, since a SPEF reader mistakes a net named after an instance.
proc pad_in_database {head cell name} {
  if {[string match *dbITerm* $head]} {
    set iterms [list $head]
  } else {
    set iterms [lmap pin $head {sta::sta_to_db_pin $pin}]
  }
  set net [[lindex $iterms 0] getNet]
  lassign [[[lindex $iterms 0] getInst] getLocation] x y
  set buffer [place_buffer $cell $name $x $y]
  [[$buffer findITerm Y] getNet] rename ${name}_clock
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect [[$buffer findITerm Y] getNet]
  }
  [$buffer findITerm A] connect $net
  return [$buffer findITerm A]
}

# Pad early gate branches on extracted parasitics until the registers lie within a window
# Each branch whose earliest register lies more than `window` ps before the
# latest register of the level gets as many delay cells as close the gap,
# as long as its own latest register stays before the level's. Half a cell
# over it took FE's latest register 13 ps later on the routed result.
# One cell's delay is read off the tree's own delay cells.
proc pad_to_window {macros window cell name} {
  set branches [clock_branches $macros gate]
  set latest 0.0
  set spans {}
  foreach branch $branches {
    set arrivals [lmap pin [lindex $branch 1] {get_property $pin arrival_max_rise}]
    set first [tcl::mathfunc::min {*}$arrivals]
    set last [tcl::mathfunc::max {*}$arrivals]
    lappend spans [list $first $last]
    set latest [expr {max($latest, $last)}]
  }
  set delays {}
  foreach inst [get_cells -quiet clk_core_*_delay_*] {
    if {[get_property $inst ref_name] eq $cell} {
      set name_in [get_full_name $inst]
      lappend delays [expr {[get_property [get_pins $name_in/Y] arrival_max_rise] - [get_property [get_pins $name_in/A] arrival_max_rise]}]
    }
  }
  if {[llength $delays] == 0} {
    error "pad_to_window: the tree has no $cell delay cells to measure"
  }
  set step [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]
  set floor [expr {$latest - $window}]
  set padded 0
  set cells 0
  for {set index 0} {$index < [llength $branches]} {incr index} {
    lassign [lindex $spans $index] first last
    if {$first >= $floor} {
      continue
    }
    set count [expr {int(ceil(($floor - $first) / $step))}]
    set count [expr {min($count, int(floor(($latest - $last) / $step)))}]
    set head [lindex $branches $index 0]
    for {set number 0} {$number < $count} {incr number} {
      set head [pad_in_database $head $cell ${name}_${index}_$number]
      incr cells
    }
    incr padded [expr {$count > 0}]
  }
  puts [format "clock: %s registers up to %.1f ps, floor %.1f ps, one %s %.1f ps: %d branches padded with %d cells" \
    $name $latest $floor $cell $step $padded $cells]
}
