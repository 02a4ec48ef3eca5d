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
# The macros are taken in groups of four along x, each group with a leaf
# buffer at its pins' centre, and a root buffer drives the leaves from the
# source net. Delay buffers are then put in front of the root until the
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

proc hang_macro_pins {unhooked source_net lead drive_cell delay_cell name} {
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
  for {set first 0} {$first < [llength $order]} {incr first 4} {
    set iterms {}
    foreach inst_name [lrange $order $first [expr {$first + 3}]] {
      lappend iterms {*}[dict get $by_inst $inst_name]
    }
    lassign [centre $iterms] x y
    set leaf [place_buffer $drive_cell ${name}_leaf_[llength $leaves] $x $y]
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
