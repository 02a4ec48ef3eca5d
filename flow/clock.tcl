# Clock branch helpers

# Mean clock arrival at a list of clock pins, in ps, slow corner
# The property is the latest of the loaded corners, which is the slow one.
proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "mean_arrival: no clock arrival at any of [llength $pins] pins"
  }
  return [expr {$total / $count}]
}

# Register clock pins, clock gates and macros left out
proc register_clock_pins {macros} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match "ICG*" $cell] || $cell in $macros} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Take macro clock pins off their nets
# Returns {{iterm net} ...} for hang_macro_pins.
proc unhook_macro_pins {masters pin_names} {
  set unhooked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach name $pin_names {
      set iterm [$inst findITerm $name]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      lappend unhooked [list $iterm $net]
      $iterm disconnect
    }
  }
  return $unhooked
}

# Give unhooked macro pins their own branch
# Each macro gets a leaf buffer at its pins' centre, and a root buffer drives
# the leaves from the source net. A leaf for four macros drove 220 fF and gave
# their clock pins 220 ps of slew at TT (run 09). Delay buffers are then put in front of the root until the
# branch arrives `lead` ps before the registers' mean.
proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok px py
    incr x $px
    incr y $py
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc place_buffer {master_name name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

proc hang_macro_pins {unhooked source_net lead drive_cell delay_cell name {leaf_cell ""}} {
  if {$leaf_cell eq ""} {
    set leaf_cell $drive_cell
  }
  set block [ord::get_db_block]

  # Group the macros along x
  set by_inst [dict create]
  foreach pair $unhooked {
    set iterm [lindex $pair 0]
    set inst [$iterm getInst]
    dict lappend by_inst [$inst getName] $iterm
  }
  set order [lsort -command {apply {{a b} {
    upvar 1 by_inst table
    expr {[lindex [centre [dict get $table $a]] 0] - [lindex [centre [dict get $table $b]] 0]}
  }}} [dict keys $by_inst]]

  # Leaf buffers
  set leaves {}
  foreach inst_name $order {
    set iterms [dict get $by_inst $inst_name]
    lassign [centre $iterms] x y
    set leaf [place_buffer $leaf_cell ${name}_leaf_[llength $leaves] $x $y]
    foreach iterm $iterms {
      $iterm connect [[$leaf findITerm Y] getNet]
    }
    lappend leaves $leaf
  }

  # Root buffer
  set leaf_inputs {}
  foreach leaf $leaves {
    lappend leaf_inputs [$leaf findITerm A]
  }
  lassign [centre $leaf_inputs] x y
  set drive [place_buffer $drive_cell ${name}_root $x $y]
  foreach iterm $leaf_inputs {
    $iterm connect [[$drive findITerm Y] getNet]
  }
  [$drive findITerm A] connect $source_net
  repair_tree_slew $::env(CTS_SLEW_TARGET) $::env(CTS_SLEW_SPAN) $::env(CTS_SLEW_REACH) $::env(CTS_SLEW_BUFFER) ${name}_slew \
    "" [list [[$drive findITerm Y] getNet]] 8 {estimate_parasitics -placement} $::env(CTS_SLEW_LENGTH)

  # Delay buffers until the lead is reached
  set masters {}
  foreach pair $unhooked {
    lappend masters [[[[lindex $pair 0] getInst] getMaster] getName]
  }
  set register_pins [register_clock_pins [lsort -unique $masters]]
  set macro_pins {}
  foreach pair $unhooked {
    set iterm [lindex $pair 0]
    lappend macro_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set head [$drive findITerm A]
  for {set step 0} {$step < 40} {incr step} {
    estimate_parasitics -placement
    set registers [mean_arrival $register_pins]
    set macros [mean_arrival $macro_pins]
    set gap [expr {$registers - $lead - $macros}]
    puts "clock: $name step $step registers [format %.1f $registers] ps macros [format %.1f $macros] ps, [format %.1f $gap] ps to go"
    if {$gap < 6.0} {
      break
    }
    set buffer_name ${name}_delay_$step
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [[$head getInst] getName]/A] \
      -buffer_name $buffer_name -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    foreach iterm [[$head getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set head [[$iterm getInst] findITerm A]
      }
    }
  }

  # Size the last delay buffer to the closest lead
  # One delay buffer moves the branch by about 25 ps at SS, more than the lead's window.
  if {$step > 0 && $gap < -3.0} {
    set last [$head getInst]
    set best [list [expr {abs($gap)}] [[$last getMaster] getName]]
    foreach size $::env(CTS_DELAY_SIZES) {
      replace_cell [get_cells [$last getName]] $size
      estimate_parasitics -placement
      set registers [mean_arrival $register_pins]
      set macros [mean_arrival $macro_pins]
      set gap [expr {$registers - $lead - $macros}]
      puts "clock: $name with $size registers [format %.1f $registers] ps macros [format %.1f $macros] ps, [format %.1f $gap] ps off"
      if {abs($gap) < [lindex $best 0]} {
        set best [list [expr {abs($gap)}] $size]
      }
    }
    replace_cell [get_cells [$last getName]] [lindex $best 1]
    estimate_parasitics -placement
    set registers [mean_arrival $register_pins]
    set macros [mean_arrival $macro_pins]
    puts "clock: $name keeps [lindex $best 1], lead [format %.1f [expr {$registers - $macros}]] ps"
  }
  return [list $registers $macros]
}

# Driver's input pin of a net
proc head_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  error "head_pin: [$net getName] has no driving instance"
}

# Put a delay buffer in front of a buffer's input, at the same place
proc delay_ahead {iterm cell name} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $cell -load_pins [get_pins [$inst getName]/A] -buffer_name $name \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  return [head_pin [$iterm getNet]]
}

# Register clock pins grouped by the cell that heads their branch
# With `level` gate, a branch is headed by the clock gate above it, or by its
# leaf net where no gate lies above. With `level` leaf, by its leaf net.
# Returns {{head pins} ...}, where head is the input to pad, or the pins
# themselves where the leaf net has other loads.
proc clock_branches {macros level} {
  set branches [dict create]
  foreach pin [register_clock_pins $macros] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set key $net
    if {$level eq "gate"} {
      set inst [[driver_iterm $net] getInst]
      while {$inst ne ""} {
        if {[string match ICG* [[$inst getMaster] getName]]} {
          set key [$inst findITerm CLK]
          break
        }
        set input [clock_input $inst]
        if {$input eq "NULL"} {
          break
        }
        set driver [driver_iterm [$input getNet]]
        set inst [expr {$driver eq "" ? "" : [$driver getInst]}]
      }
    }
    dict lappend branches $key $pin
  }
  set result {}
  dict for {key pins} $branches {
    if {[string match *dbNet* $key]} {
      set driver [driver_iterm $key]
      set loads 0
      foreach iterm [$key getITerms] {
        incr loads [$iterm isInputSignal]
      }
      if {$driver ne "" && $loads == [llength $pins] && [llength [$key getBTerms]] == 0} {
        set key [clock_input [$driver getInst]]
      } else {
        set key $pins
      }
    }
    lappend result [list $key $pins]
  }
  return $result
}

# Clock input of a tree cell
proc clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# Output iterm that drives a net, or "" at a port
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Put a delay buffer in front of a tree cell's clock input, or of a list of clock pins
proc pad_ahead {head cell name} {
  if {[string match *dbITerm* $head]} {
    set inst [$head getInst]
    set pins [get_pins [$inst getName]/[[$head getMTerm] getName]]
    set iterm $head
  } else {
    set pins $head
    set iterm [sta::sta_to_db_pin [lindex $pins 0]]
    set inst [$iterm getInst]
  }
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  return [clock_input [[driver_iterm [$iterm getNet]] getInst]]
}

# Latest leaf mean of a branch
# A gate's branch is padded by its latest leaf, so that no leaf passes the
# target and the leaf pass can pad the rest.
proc latest_leaf {pins} {
  set leaves [dict create]
  foreach pin $pins {
    dict lappend leaves [[sta::sta_to_db_pin $pin] getNet] $pin
  }
  return [tcl::mathfunc::max {*}[lmap {net leaf} $leaves {mean_arrival $leaf}]]
}

# Pad early branches up to a target arrival
# Each pass puts one delay buffer in front of every branch whose latest leaf
# is more than `window` ps early. The last buffer of each padded branch is
# then sized to the closest arrival, since one buffer moves a branch by more
# than the window.
proc balance_branches {branches target window cell sizes name {refresh {estimate_parasitics -placement}}} {
  set heads [lmap branch $branches {lindex $branch 0}]
  set last [lrepeat [llength $branches] ""]
  for {set step 0} {$step < 20} {incr step} {
    {*}$refresh
    set padded 0
    for {set index 0} {$index < [llength $branches]} {incr index} {
      set gap [expr {$target - [latest_leaf [lindex $branches $index 1]]}]
      if {$gap > $window} {
        # A branch padded at its register pins gets the leaf buffer first,
        # since that pad drives the registers: a BUFx2 there drove 16 of
        # FE's registers at 63.5 ps of clock slew at TT (run 13).
        set head [lindex $heads $index]
        set pad_cell [expr {[string match *dbITerm* $head] ? $cell : $::env(CTS_LEAF_BUFFER)}]
        set head [pad_ahead $head $pad_cell ${name}_${index}_$step]
        lset heads $index $head
        if {$pad_cell eq $cell} {
          lset last $index [$head getInst]
        }
        incr padded
      }
    }
    puts "clock: $name step $step padded $padded of [llength $branches] branches"
    if {$padded == 0} {
      break
    }
  }

  # Size each branch's last delay buffer
  set gaps [dict create]
  foreach size $sizes {
    foreach inst $last {
      if {$inst ne ""} {
        replace_cell [get_cells [$inst getName]] $size
      }
    }
    {*}$refresh
    for {set index 0} {$index < [llength $branches]} {incr index} {
      dict set gaps $index $size [expr {abs($target - [latest_leaf [lindex $branches $index 1]])}]
    }
  }
  for {set index 0} {$index < [llength $branches]} {incr index} {
    set inst [lindex $last $index]
    if {$inst eq ""} {
      continue
    }
    set best [lindex [lsort -real -stride 2 -index 1 [dict get $gaps $index]] 0]
    replace_cell [get_cells [$inst getName]] $best
  }
  {*}$refresh
  set means [lmap branch $branches {latest_leaf [lindex $branch 1]}]
  puts [format "clock: %s target %.1f ps, latest leaves %.1f to %.1f ps" $name $target \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

# Print the registers' clock arrival spread at the slow corner
proc report_register_spread {label} {
  set arrivals {}
  foreach pin [register_clock_pins [concat $::env(SRAM_MASTERS) [dict keys $::env(PARTITION_LATENCY)]]] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  puts [format "clock: registers %s: %d, min %.1f, p5 %.1f, p50 %.1f, p95 %.1f, max %.1f ps" $label $count \
    [lindex $arrivals 0] [lindex $arrivals [expr {int(0.05 * ($count - 1))}]] [lindex $arrivals [expr {int(0.5 * ($count - 1))}]] \
    [lindex $arrivals [expr {int(0.95 * ($count - 1))}]] [lindex $arrivals end]]
  return [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
}

# Split long leaf nets
# The tree builder clusters sinks only on nets of 200 or more, so a gate's
# registers hang straight from branch buffers, some 120 um of wire away
# (run 11). Every leaf net over `span` um gets one buffer for each group of at
# most `size` registers within `diameter` um, at the group's centre.
proc split_leaves {macros span diameter size cell name} {
  set nets [dict create]
  foreach pin [register_clock_pins $macros] {
    dict lappend nets [[sta::sta_to_db_pin $pin] getNet] [sta::sta_to_db_pin $pin]
  }
  set count 0
  set split 0
  dict for {net iterms} $nets {
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      continue
    }
    if {[iterm_span [concat [list $driver] $iterms]] <= $span * 1000} {
      continue
    }
    incr split
    foreach group [bisect_iterms $iterms [expr {$diameter * 1000}] $size] {
      lassign [centre $group] x y
      set pins [lmap iterm $group {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
      insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name ${name}_$count \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      incr count
    }
  }
  puts "clock: $name split $split leaf nets with $count buffers"
}

# Half perimeter of the box round some iterms, in database units
proc iterm_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Cut iterms at the median of the longer side until each group is small enough
proc bisect_iterms {iterms diameter size} {
  if {[llength $iterms] <= $size && [iterm_span $iterms] <= $diameter} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
    lappend points [list $iterm $x $y]
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 0}]
  set second [lmap point [lrange $sorted $half end] {lindex $point 0}]
  return [concat [bisect_iterms $first $diameter $size] [bisect_iterms $second $diameter $size]]
}

# Clock tree nets, from the clock ports down through buffers, inverters and
# clock gates, each net before the nets that it drives
proc clock_tree_nets {} {
  set block [ord::get_db_block]
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend queue [$bterm getNet]
      }
    }
  }
  set nets {}
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB|ICG)} $master]} {
        continue
      }
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Worst slew at a net's loads, in ps, of the loaded corners and both edges
proc load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# Print the clock tree nets whose loads see more than `limit` ps of slew
proc report_tree_slew {label limit {nets ""}} {
  if {$nets eq ""} {
    set nets [clock_tree_nets]
  }
  set over {}
  foreach net $nets {
    set slew [load_slew $net]
    if {$slew > $limit} {
      lappend over [list $slew [$net getName]]
    }
  }
  puts "clock: tree slew $label: [llength $over] of [llength $nets] nets over $limit ps"
  foreach row [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    puts [format "clock:   %.1f ps at the loads of %s" {*}$row]
  }
  return [llength $over]
}

# Latest clock arrival at the registers below a clock tree net, in ps
proc cone_latest {net} {
  set latest 0.0
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
        if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
        continue
      }
      set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF" && $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  return $latest
}

# Cut iterms in two at the median of the longer side of their box
proc halve_iterms {iterms} {
  set points {}
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
    lappend points [list $iterm $x $y]
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [list [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 0}] \
    [lmap point [lrange $sorted $half end] {lindex $point 0}]]
}

# Give each load to the nearer of two buffer places
# The halves are cut at the median of the longer side, and a half's buffer
# stands at most CTS_SLEW_REACH um from the driver: in release run I's FE,
# a leaf buffer 18 um from the west half's buffer fell in the east half,
# whose buffer stood 56 um away, and its net read 64.0 ps at SS routed
# (60.1 ps after the closing round's threshold swap). Where a half would
# be left empty, the halves stay as they were.
proc nearest_groups {groups places} {
  set nearest [lrepeat [llength $places] {}]
  foreach iterm [concat {*}$groups] {
    lassign [$iterm getAvgXY] ok x y
    set best 0
    set best_distance ""
    set index 0
    foreach place $places {
      lassign $place px py
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lset nearest $best [concat [lindex $nearest $best] [list $iterm]]
  }
  foreach group $nearest {
    if {[llength $group] == 0} {
      return $groups
    }
  }
  return $nearest
}

# Farthest load of a net from its driver, Manhattan, in database units
proc farthest_load {net driver} {
  lassign [$driver getAvgXY] ok dx dy
  set farthest 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      set farthest [expr {max($farthest, abs($x - $dx) + abs($y - $dy))}]
    }
  }
  return $farthest
}

# Boxes of the instances whose masters are named in `masters`
proc block_boxes {masters} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Side of a box that a point lies on: N, S, E or W where the point lies
# within the box's span across that side, else ""
proc box_side {box x y} {
  lassign $box x0 y0 x1 y1
  if {$x >= $x0 && $x <= $x1} {
    if {$y > $y1} {
      return N
    }
    if {$y < $y0} {
      return S
    }
  }
  if {$y >= $y0 && $y <= $y1} {
    if {$x > $x1} {
      return E
    }
    if {$x < $x0} {
      return W
    }
  }
  return ""
}

# Loads of a net that lie across a block from its driver
# Returns the loads on the side facing the driver's across the first of the
# block boxes that parts them, or {} where none does.
proc far_side_loads {net driver boxes} {
  lassign [$driver getAvgXY] ok dx dy
  set across [dict create N S S N E W W E]
  foreach box $boxes {
    set side [box_side $box $dx $dy]
    if {$side eq ""} {
      continue
    }
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        if {[box_side $box $x $y] eq [dict get $across $side]} {
          lappend far $iterm
        }
      }
    }
    if {[llength $far] > 0} {
      return $far
    }
  }
  return {}
}

# Whether a point lies on a block (an SRAM or a partition)
proc on_any_block {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

# A buffer place that lies clear of the blocks
# A place on a block moves along its line to the loads' centre (cx, cy) to
# the first point clear of it, or, where there is none, back towards the
# driver (dx, dy).
proc clear_of_blocks {x y cx cy dx dy} {
  if {![on_any_block $x $y]} {
    return [list $x $y]
  }
  foreach {tx ty} [list $cx $cy $dx $dy] {
    for {set step 1} {$step <= 100} {incr step} {
      set px [expr {round($x + ($tx - $x) * $step / 100.0)}]
      set py [expr {round($y + ($ty - $y) * $step / 100.0)}]
      if {![on_any_block $px $py]} {
        return [list $px $py]
      }
    }
  }
  return [list $x $y]
}

# Give each clock gate whose registers lie on both sides of a block a twin
# Nine of the top's 13 statistics counters have registers on both sides of
# FE, so their gated trees crossed FE, and the global router, with too few
# M7 tracks across FE in the logic column, led one such net 80 um round
# through the channels (93.2 ps at SS on its estimate, 65.6 ps after the
# closing round's upsizing, run 30). The twin takes the registers across
# the block from its gate, with the gate's own enable and clock, so that
# only the ungated tree and the enable cross. Twins stand at their
# registers' centre, and the detailed placement after the tree legalises
# them. Returns the number of twins.
proc split_gates_by_side {blocks name} {
  set block [ord::get_db_block]
  set boxes [block_boxes $blocks]
  set twins {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} {
      continue
    }
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set far [far_side_loads $net $output $boxes]
    if {[llength $far] < 2} {
      continue
    }

    # Make the twin on the gate's inputs
    set twin [odb::dbInst_create $block $master ${name}_[llength $twins]]
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if {[$iterm isInputSignal] && $input_net ne "NULL"} {
        [$twin findITerm [[$iterm getMTerm] getName]] connect $input_net
      }
    }
    set twin_net [odb::dbNet_create $block ${name}_[llength $twins]]
    $twin_net setSigType CLOCK
    [$twin findITerm GCLK] connect $twin_net

    # Move the far registers to it
    lassign [centre $far] x y
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $twin_net
    }
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    lappend twins [format "%s twinned for %d of %d registers" [$inst getName] [llength $far] \
      [expr {[llength [$net getITerms]] + [llength $far] - 1}]]
  }
  sta::arrivals_invalid
  puts "clock: [llength $twins] clock gates twinned across blocks"
  foreach line $twins {
    puts "clock:   $line"
  }
  return [llength $twins]
}

# Farthest of some points from a point, Manhattan, in database units
proc farthest_point {x y points} {
  set farthest 0
  foreach {px py} $points {
    set farthest [expr {max($farthest, abs($px - $x) + abs($py - $y))}]
  }
  return $farthest
}

# Move the drivers of long tree nets towards their loads
# A net that the slew repair leaves long, since a buffer would take its
# latest register past the cap, keeps its wire unless its driver moves: in
# FE two such nets of 50 um and more were left at 33.7 and 34.8 ps on the
# estimate (run 29b), the shape that read 64.5 ps at SS routed in release
# run R, where a slew buffer 40 um from its driver ran 74.2 um to its loads.
# A buffer whose farthest load lies more than `length` um away moves along
# the line to its loads' centre to the point where the farther of its own
# farthest load and its driver's farthest load lies nearest, where that
# gains at least 2 um and the point lies clear of the blocks. No stage is
# added, and the detailed placement after the tree legalises the buffer.
proc move_long_drivers {length} {
  set moves {}
  foreach net [clock_tree_nets] {
    set output [driver_iterm $net]
    if {$output eq ""} {
      continue
    }
    set inst [$output getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [farthest_load $net $output] <= $length * 1000} {
      continue
    }
    set input [$inst findITerm A]
    set in_net [$input getNet]
    if {$in_net eq "NULL" || [set source [driver_iterm $in_net]] eq ""} {
      continue
    }
    lassign [$source getAvgXY] ok sx sy
    set in_points {}
    foreach iterm [$in_net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
        lassign [$iterm getAvgXY] ok x y
        lappend in_points $x $y
      }
    }
    set out_points {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        lappend out_points $x $y
        lappend loads $iterm
      }
    }
    lassign [$output getAvgXY] ok px py
    lassign [centre $loads] cx cy
    set cost {apply {{sx sy in_points out_points x y} {
      expr {max([farthest_point $sx $sy [concat $in_points $x $y]], [farthest_point $x $y $out_points])}
    }}}
    set before [{*}$cost $sx $sy $in_points $out_points $px $py]
    set best $before
    set best_point ""
    for {set step 1} {$step <= 50} {incr step} {
      set x [expr {round($px + ($cx - $px) * $step / 50.0)}]
      set y [expr {round($py + ($cy - $py) * $step / 50.0)}]
      set after [{*}$cost $sx $sy $in_points $out_points $x $y]
      if {$after < $best && ![on_any_block $x $y]} {
        set best $after
        set best_point [list $x $y]
      }
    }
    if {$best_point eq "" || $best > $before - 2000} {
      continue
    }
    lassign $best_point x y
    lassign [$inst getLocation] ix iy
    $inst setLocation [expr {$ix + $x - $px}] [expr {$iy + $y - $py}]
    $inst setPlacementStatus PLACED
    lappend moves [format "%s moved %.1f um, farthest load %.1f to %.1f um" [$inst getName] \
      [expr {(abs($x - $px) + abs($y - $py)) / 1000.0}] [expr {$before / 1000.0}] [expr {$best / 1000.0}]]
  }
  sta::arrivals_invalid
  puts "clock: [llength $moves] drivers of tree nets over $length um moved towards their loads"
  foreach line $moves {
    puts "clock:   $line"
  }
  return [llength $moves]
}

# Take a buffer out again and hang its loads back on `net`
proc take_out_buffer {buffer net} {
  set out [[$buffer findITerm Y] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out
  sta::arrivals_invalid
}

# Buffer clock tree nets whose loads see too slow an edge
# The tree builder's nets and the SRAM root net reached 100 to 118 ps of
# slew at SS on their farthest loads, on wires that cross 100 to 150 um
# (run 19e): the wire's resistance, not the driver, sets the edge there. A
# net over `target` ps on the estimate has its loads cut in two across the
# longer side of their box, or kept whole where the box is at most `span` um
# across, and each part gets a buffer at its centre, or, where that lies more
# than `reach` um from the driver, on the way there. Passes go on until no
# net is over or `passes` run out. A net whose loads lie within `span` um
# of each other and of its driver is left as it is and named.
# With a `cap`, a net is left unbuffered where its latest register would pass
# it: taken as one stage of CTS_SLEW_STAGE_PS, or, with CTS_SLEW_MEASURE set,
# measured on the estimate after the buffers go in (and taken out again
# where it passes), the slowest net first. Taken as a stage, three of FE's
# nets in series on the cone of its latest leaf were buffered from the root
# down, and the slowest, at the bottom, was left at 80 ps (run 22b).
# The estimate alone does not find every net that routes slow: a slew
# buffer's output net in FE ran 74.2 um to its two loads, passed on the
# estimate, and read 64.5 ps at SS routed; and a net of the top's statistics
# tree that drove two buffers south of FE and two north of it read 82.4 ps
# (release run R). So a net whose farthest load lies more than `length` um
# from its driver is buffered whatever its estimate, within the cap, and a
# net with more than one load across one of the instances in `blocks` from
# its driver is buffered whatever its estimate and the cap. A crossing
# net's far-side loads get one buffer of their own at their centre, so
# that the net crosses the block to that one buffer only; that buffer takes
# the place of the long wire's delay to them. Past the cap, the length rule
# took FE's latest register from 380.7 to 437.7 ps and ROW's from 318.4 to
# 401.4 ps on the estimate (run 29a). No buffer is put on a block: a place that falls
# on one moves along its line to the loads until it lies clear.
proc repair_tree_slew {target span reach cell name {cap ""} {nets ""} {passes 8} {refresh {estimate_parasitics -placement}} {length 0} {blocks {}}} {
  set count 0
  set inserted {}
  set left {}
  set boxes [block_boxes $blocks]
  for {set pass 0} {$pass < $passes} {incr pass} {
    {*}$refresh
    set candidates [expr {$nets eq "" ? [clock_tree_nets] : $nets}]
    set repaired 0
    set next {}
    if {$::env(CTS_SLEW_MEASURE)} {
      set ranked {}
      foreach net $candidates {
        lappend ranked [list $net [load_slew $net]]
      }
      set candidates [lmap row [lsort -real -decreasing -index 1 $ranked] {lindex $row 0}]
    }
    foreach net $candidates {
      set slew [load_slew $net]
      set driver [driver_iterm $net]
      set far_side {}
      set long 0
      if {$driver ne ""} {
        set far_side [far_side_loads $net $driver $boxes]
        set long [expr {$length > 0 && [farthest_load $net $driver] > $length * 1000}]
      }
      set crossing [expr {[llength $far_side] > 1}]
      set forced [expr {$long || $crossing}]
      if {[$net getName] in $left || ($slew <= $target && !$forced)} {
        continue
      }
      if {$forced} {
        puts [format "clock: %s takes %s at %.1f ps, farthest load %.1f um from its driver, %d loads across a block" \
          $name [$net getName] $slew [expr {[farthest_load $net $driver] / 1000.0}] [llength $far_side]]
      }
      if {$cap ne "" && !$::env(CTS_SLEW_MEASURE) && !$crossing} {
        set latest [cone_latest $net]
        if {$latest + $::env(CTS_SLEW_STAGE_PS) > $cap} {
          puts [format "clock: %s leaves %s at %.1f ps, since its latest register at %.1f ps would pass %.1f ps" \
            $name [$net getName] [load_slew $net] $latest $cap]
          lappend left [$net getName]
          continue
        }
      }
      if {$driver eq ""} {
        continue
      }
      lassign [$driver getAvgXY] ok dx dy
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      set whole 0
      if {[llength $far_side] > 1} {
        # The far side's loads alone get a buffer, at their centre
        set groups [list $far_side]
        set whole 1
      } elseif {[llength $loads] > 1 && [iterm_span $loads] > $span * 1000} {
        set groups [halve_iterms $loads]
      } else {
        lassign [centre $loads] x y
        if {abs($x - $dx) + abs($y - $dy) <= $span * 500} {
          puts "clock: $name leaves [$net getName] at [format %.1f [load_slew $net]] ps, its loads close by its driver"
          lappend left [$net getName]
          continue
        }
        set groups [list $loads]
      }
      set places {}
      foreach group $groups {
        lassign [centre $group] cx cy
        set x $cx
        set y $cy
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        set limit [expr {$reach * 1000}]
        if {$distance > $limit && !$whole} {
          set share [expr {double($limit) / $distance}]
          set x [expr {round($dx + ($x - $dx) * $share)}]
          set y [expr {round($dy + ($y - $dy) * $share)}]
        }
        lappend places [clear_of_blocks $x $y $cx $cy $dx $dy]
      }
      if {$::env(CTS_SLEW_NEAREST) && [llength $groups] == 2} {
        set groups [nearest_groups $groups $places]
      }
      foreach group $groups place $places {
        lassign $place x y
        set pins [lmap iterm $group {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
        set buffer_name ${name}_$count
        insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $buffer_name \
          -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        set new_net [[lindex $group 0] getNet]
        $new_net setSigType CLOCK
        lappend next $new_net
        lappend inserted [[driver_iterm $new_net] getInst]
        incr count
      }
      if {$cap ne "" && $::env(CTS_SLEW_MEASURE) && !$crossing} {
        {*}$refresh
        set latest [cone_latest $net]
        if {$latest > $cap} {
          puts [format "clock: %s leaves %s at %.1f ps, since buffered its latest register came to %.1f ps, past %.1f ps" \
            $name [$net getName] $slew $latest $cap]
          foreach buffer [lrange $inserted end-[expr {[llength $groups] - 1}] end] {
            take_out_buffer $buffer $net
            incr count -1
          }
          set next [lrange $next 0 end-[llength $groups]]
          {*}$refresh
          lappend left [$net getName]
          continue
        }
      }
      lappend next $net
      incr repaired
    }
    puts "clock: $name pass $pass buffered $repaired nets, $count buffers in all"
    if {$repaired == 0} {
      break
    }
    # Sort the next pass's nets by name
    # Sorted as handles they come in memory order, which can differ between builds.
    if {$nets ne ""} {
      set block [ord::get_db_block]
      set nets [lmap net_name [lsort -unique [lmap net $next {$net getName}]] {$block findNet $net_name}]
    }
  }
  {*}$refresh
  return $count
}
