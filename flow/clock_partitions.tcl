# Partition clock branches

# Give each partition clock pin its own branch
# Each pin gets a leaf buffer beside it, fed from a trunk buffer on the
# centre line for each row of pins, fed from a root at the clock port. The
# partition's own tree adds its registers' mean latency, read from its timing
# view's run. Delay buffers are then put in front of the leaves, and in front
# of the top's register tree, until every register mean lands within 12 ps of
# the latest first mean, or of `floor` if that is later.
proc hang_partition_pins {unhooked source_net latencies floor buffer_cell delay_cell name} {
  set port [lindex [$source_net getBTerms] 0]
  lassign [$port getFirstPinLocation] ok port_x port_y

  # Gather the top's own trees under one head
  # The tree builder leaves a register tree and a clock-gate tree on the port
  # net. Padding only one of them put the gated registers 150 to 200 ps after
  # the free ones (run 10), so both hang from one buffer that is padded.
  set loads {}
  foreach iterm [$source_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    error "hang_partition_pins: [$source_net getName] feeds no register tree"
  }
  set registers [place_buffer $buffer_cell ${name}_registers $port_x [expr {$port_y - 7000}]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect [[$registers findITerm Y] getNet]
  }
  [$registers findITerm A] connect $source_net
  set top_head [$registers findITerm A]

  # Root below the port
  set root [place_buffer $buffer_cell ${name}_root $port_x [expr {$port_y - 5000}]]
  [$root findITerm A] connect $source_net

  # Trunk buffers on the centre line, one for each row of pins, and a leaf beside each pin
  set trunks [dict create]
  set heads {}
  set branches {}
  foreach pair $unhooked {
    set iterm [lindex $pair 0]
    lassign [$iterm getAvgXY] ok x y
    set row [expr {int(round($y / 20000.0))}]
    if {![dict exists $trunks $row]} {
      set trunk [place_buffer $buffer_cell ${name}_trunk_[dict size $trunks] $port_x $y]
      [$trunk findITerm A] connect [[$root findITerm Y] getNet]
      dict set trunks $row $trunk
    }
    set leaf [place_buffer $buffer_cell ${name}_leaf_[llength $heads] $x $y]
    [$leaf findITerm A] connect [[[dict get $trunks $row] findITerm Y] getNet]
    $iterm connect [[$leaf findITerm Y] getNet]
    set master [[[$iterm getInst] getMaster] getName]
    lappend heads [$leaf findITerm A]
    lappend branches [list [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] [dict get $latencies $master]]
  }

  # Pad the branches to the latest register mean
  set masters {}
  foreach pair $unhooked {
    lappend masters [[[[lindex $pair 0] getInst] getMaster] getName]
  }
  set register_pins [register_clock_pins [lsort -unique $masters]]
  # The target is set once from the first arrivals, because a delay buffer
  # (about 25 ps) can carry a branch past it and would otherwise raise it.
  set target ""
  set lasts [dict create]
  for {set step 0} {$step < 60} {incr step} {
    estimate_parasitics -placement
    set arrivals [list [mean_arrival $register_pins]]
    foreach branch $branches {
      lassign $branch pin latency
      lappend arrivals [expr {[get_property $pin arrival_max_rise] + $latency}]
    }
    if {$target eq ""} {
      set target [tcl::mathfunc::max $floor {*}$arrivals]
    }
    puts "clock: $name step $step target [format %.1f $target] ps, register means [lmap a $arrivals {format %.1f $a}]"
    set padded 0
    if {$target - [lindex $arrivals 0] > 12.0} {
      set top_head [delay_ahead $top_head $delay_cell ${name}_top_delay_$step]
      dict set lasts -1 [[$top_head getInst] getName]
      set padded 1
    }
    for {set index 0} {$index < [llength $heads]} {incr index} {
      if {$target - [lindex $arrivals [expr {$index + 1}]] > 12.0} {
        lset heads $index [delay_ahead [lindex $heads $index] $delay_cell ${name}_delay_${index}_$step]
        dict set lasts $index [[[lindex $heads $index] getInst] getName]
        set padded 1
      }
    }
    if {!$padded} {
      break
    }
  }

  # Size each branch's last delay cell to the mean closest to the target
  # One delay cell moves a branch by about 25 ps at SS, against the 15 ps
  # that the partitions' means may lie apart; its sizes span a few ps more.
  dict for {index cell} $lasts {
    set best ""
    foreach size $::env(CTS_DELAY_SIZES) {
      replace_cell [get_cells $cell] $size
      estimate_parasitics -placement
      if {$index < 0} {
        set mean [mean_arrival $register_pins]
      } else {
        lassign [lindex $branches $index] pin latency
        set mean [expr {[get_property $pin arrival_max_rise] + $latency}]
      }
      set gap [expr {abs($mean - $target)}]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $size]
      }
    }
    replace_cell [get_cells $cell] [lindex $best 1]
  }
  estimate_parasitics -placement
  set arrivals [list [mean_arrival $register_pins]]
  foreach branch $branches {
    lassign $branch pin latency
    lappend arrivals [expr {[get_property $pin arrival_max_rise] + $latency}]
  }
  puts "clock: $name sized, target [format %.1f $target] ps, register means [lmap a $arrivals {format %.1f $a}]"
  return $arrivals
}
