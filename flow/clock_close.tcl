# Clock padding for the closing ECO

# Put a delay buffer in front of a tree cell's clock input, or of a list of clock pins, by odb
# The buffer stands beside its first load, or at `at` {x y}, until the next legalisation, which
# suits an ECO round, where only new cells are placed. Its net takes a name of
# its own, since a SPEF reader mistakes a net named after an instance.
proc pad_in_database {head cell name {at ""}} {
  if {[string match *dbITerm* $head]} {
    set iterms [list $head]
  } else {
    set iterms [lmap pin $head {sta::sta_to_db_pin $pin}]
  }
  set net [[lindex $iterms 0] getNet]
  if {$at ne ""} {
    lassign $at x y
  } else {
    lassign [[[lindex $iterms 0] getInst] getLocation] x y
  }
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

# Bring the SRAM clock pins back to their lead after the registers were padded
# The tree stage sets the SRAM branch's lead against the placed tree; padding
# the early register branches here raises the registers' mean, and ROW's SRAM
# pins stood 46.6 ps before it at SS against 25 to 30 ps (run 15). Delay
# cells go in front of the SRAM branch's root until the lead is within half
# a cell of `lead`.
proc trim_sram_lead {macros lead cell name} {
  set block [ord::get_db_block]
  set root [$block findInst clk_core_sram_root]
  if {$root eq "NULL"} {
    error "trim_sram_lead: no clk_core_sram_root in the database"
  }
  set macro_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macros} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {rclk wclk}} {
          lappend macro_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
  }
  if {[llength $macro_pins] == 0} {
    error "trim_sram_lead: no SRAM clock pins"
  }
  set register_pins [register_clock_pins $macros]
  set delays {}
  foreach inst [get_cells -quiet clk_core_*_delay_*] {
    if {[get_property $inst ref_name] eq $cell} {
      set name_in [get_full_name $inst]
      lappend delays [expr {[get_property [get_pins $name_in/Y] arrival_max_rise] - [get_property [get_pins $name_in/A] arrival_max_rise]}]
    }
  }
  set step [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]
  set registers [mean_arrival $register_pins]
  set srams [mean_arrival $macro_pins]
  set gap [expr {$registers - $srams - $lead}]
  set count [expr {max(0, int(round($gap / $step)))}]
  set head [$root findITerm A]
  for {set number 0} {$number < $count} {incr number} {
    set head [pad_in_database $head $cell ${name}_$number]
  }
  sta::arrivals_invalid
  set after [expr {[mean_arrival $register_pins] - [mean_arrival $macro_pins]}]
  puts [format "clock: %s registers %.1f ps, SRAM pins %.1f ps, lead %.1f ps against %.1f; %d %s of %.1f ps added, lead now %.1f ps" \
    $name $registers $srams [expr {$registers - $srams}] $lead $count $cell $step $after]

  # Bring the lead into its window by threshold
  # A whole cell moves the lead by about 19 ps, more than its window, and
  # sizing the cell ahead of the root moved it by less than 1 ps: ROW's
  # registers came 13 ps later in the closing round and left the lead at
  # 34.8 ps (run 20e). The branch's delay cells, from the root up, are
  # swapped to RVT in place one at a time while the lead comes closer.
  set chain {}
  set net [[$root findITerm A] getNet]
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "" || ![string match *_delay_* [[$driver getInst] getName]]} {
      break
    }
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set swapped 0
  foreach inst $chain {
    if {abs($after - $lead) <= $::env(SRAM_LEAD_WINDOW_PS)} {
      break
    }
    set master [[$inst getMaster] getName]
    set slow [string map {_75t_L _75t_R _75t_SL _75t_L} $master]
    if {$slow eq $master} {
      continue
    }
    replace_cell [get_cells [$inst getName]] $slow
    sta::arrivals_invalid
    set trial [expr {[mean_arrival $register_pins] - [mean_arrival $macro_pins]}]
    if {abs($trial - $lead) < abs($after - $lead)} {
      set after $trial
      incr swapped
    } else {
      replace_cell [get_cells [$inst getName]] $master
      sta::arrivals_invalid
    }
  }
  puts [format "clock: %s %d of %d delay cells on the branch swapped to a slower threshold, lead now %.1f ps" $name $swapped [llength $chain] $after]
}

# Slower edge at a pin, in ps
proc pin_slew {pin} {
  return [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
}

# Bring the partitions' register means to the top's own on extracted parasitics
# The tree stage balances the partition branches on the placed tree, within
# 10.8 ps in run 17, but routed they lay 49.3 ps apart flat at SS (FE 497.7,
# the ROWs 516.6 to 529.7, the top's own registers 547.0 ps): the placed
# estimate had FE's branch 25 ps and the ROWs' 15 to 20 ps later than routing
# gave them. Each partition whose mean (its clock pin's arrival plus the
# latency from its timing view's run, at the slew on that pin) lies more
# than half a cell before the top's own registers' mean gets delay cells
# between its leaf buffer and its pin, beside the leaf, and the last one is
# sized to the mean closest to the top's. Ahead of the leaf, each cell took
# the extracted trunk net's parasitics away from the estimate, since the
# net's load pin changed: ROW0's two cells were read as 22.3 ps and routed
# gave 47.8 ps (run 19c).
proc pad_partitions {latencies cell sizes name} {
  set block [ord::get_db_block]
  # The top's own clk_core registers: its clk_cfg tree (87 registers at about
  # 310 ps) would pull the mean 10 ps early.
  set own_pins {}
  foreach pin [register_clock_pins [concat $::env(SRAM_MASTERS) [dict keys $latencies]]] {
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk_core] >= 0} {
      lappend own_pins $pin
    }
  }
  set own [mean_arrival $own_pins]
  set report {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $latencies $master]} {
      continue
    }
    set pin [get_pins "[$inst getName]/clk_core"]
    set points [dict get $latencies $master]
    set net [[$inst findITerm clk_core] getNet]
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      error "pad_partitions: [$inst getName]/clk_core has no driver"
    }
    set head [$inst findITerm clk_core]
    set at [[$driver getInst] getLocation]
    set before [expr {[get_property $pin arrival_max_rise] + [partition_latency $points $pin]}]
    set mean $before
    set last ""
    set count 0
    while {$count < 8} {
      # The cell next to the pin drives the wire to it, so it is a leaf
      # buffer: one BUFx2 there gave the ROW2 and ROW3 clock pins 60.9 ps of
      # slew at SS (run 19e).
      set trial [pad_in_database $head [expr {$count == 0 ? $::env(CTS_LEAF_BUFFER) : $cell}] ${name}_[$inst getName]_$count $at]
      sta::arrivals_invalid
      set padded [expr {[get_property $pin arrival_max_rise] + [partition_latency $points $pin]}]
      if {abs($padded - $own) >= abs($mean - $own)} {
        # The cell overshoots: keep it at the size that comes closest, if one
        # comes closer than none. ROW0's one cell overshot at the default size
        # and its registers stayed 19.4 ps before the top's (run 19d).
        set best ""
        foreach size $sizes {
          replace_cell [get_cells [[$trial getInst] getName]] $size
          sta::arrivals_invalid
          set gap [expr {abs([get_property $pin arrival_max_rise] + [partition_latency $points $pin] - $own)}]
          if {[pin_slew $pin] > $::env(CTS_SLEW_TARGET)} {
            continue
          }
          if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $size]
          }
        }
        if {$best ne "" && [lindex $best 0] < abs($mean - $own)} {
          replace_cell [get_cells [[$trial getInst] getName]] [lindex $best 1]
          sta::arrivals_invalid
          set mean [expr {[get_property $pin arrival_max_rise] + [partition_latency $points $pin]}]
          incr count
          break
        }
        # Take it out again
        set buffer [$trial getInst]
        set out [[$buffer findITerm Y] getNet]
        set in [$trial getNet]
        foreach iterm [$out getITerms] {
          if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $in
          }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out
        sta::arrivals_invalid
        break
      }
      set head $trial
      set last [$trial getInst]
      set mean $padded
      incr count
    }
    if {$last ne ""} {
      set best ""
      set kept [[$last getMaster] getName]
      foreach size $sizes {
        replace_cell [get_cells [$last getName]] $size
        sta::arrivals_invalid
        set gap [expr {abs([get_property $pin arrival_max_rise] + [partition_latency $points $pin] - $own)}]
        if {[pin_slew $pin] > $::env(CTS_SLEW_TARGET)} {
          continue
        }
        if {$best eq "" || $gap < [lindex $best 0]} {
          set best [list $gap $size]
        }
      }
      replace_cell [get_cells [$last getName]] [expr {$best eq "" ? $kept : [lindex $best 1]}]
      sta::arrivals_invalid
      set mean [expr {[get_property $pin arrival_max_rise] + [partition_latency $points $pin]}]
    }
    lappend report [format "%s %.1f to %.1f ps (%d cells, %.1f ps of slew at its pin)" [$inst getName] $before $mean $count [pin_slew $pin]]
  }
  puts [format "clock: %s top's own registers %.1f ps at SS; %s" $name $own [join $report "; "]]
}

# Bring the partitions' register means and the top's own together by threshold swaps, in place
# The first round pads each partition's branch against the top's own mean
# with its new nets unextracted. Routed, the means moved: release run U's
# first round left them 12.2 ps apart on its own figure and flat timing read
# 15.1 ps (the specification's limit is 15). On the first round's extracted
# parasitics, each cell of a partition's own branch (the buffers from its
# clock pin up to the first net that feeds anything else) is tried at each
# threshold, and the swap that narrows the spread of the means most stays,
# until the spread lies within `spread` ps or no swap narrows it. A swap
# that would leave a load of its cell over `slew` ps at SS is not taken.
# The means are taken as pad_partitions takes them: the late arrival at the
# partition's pin plus the latency of its timing view's run at the pin's
# slew, and the top's own clk_core registers' late mean.
proc balance_partitions_vt {latencies spread slew} {
  set block [ord::get_db_block]
  set own_pins {}
  foreach pin [register_clock_pins [concat $::env(SRAM_MASTERS) [dict keys $latencies]]] {
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk_core] >= 0} {
      lappend own_pins $pin
    }
  }
  set own [mean_arrival $own_pins]
  set groups {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $latencies $master]} {
      continue
    }
    # The partition's own branch
    set chain {}
    set iterm [$inst findITerm clk_core]
    while {[llength $chain] < 12} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        break
      }
      set loads [lmap term [$net getITerms] {if {[$term isInputSignal]} {set term} else continue}]
      set driver [driver_iterm $net]
      if {[llength $loads] != 1 || $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      lappend chain [$driver getInst]
      set iterm [[$driver getInst] findITerm A]
    }
    if {[llength $chain] == 0} {
      error "balance_partitions_vt: [$inst getName]/clk_core has no branch of its own"
    }
    lappend groups [list [$inst getName] [get_pins "[$inst getName]/clk_core"] [dict get $latencies $master] $chain]
  }
  proc ::partition_means {groups own} {
    set means [list own $own]
    foreach group $groups {
      lassign $group name pin points
      lappend means $name [expr {[get_property $pin arrival_max_rise] + [partition_latency $points $pin]}]
    }
    return $means
  }
  proc ::means_spread {means} {
    set values [dict values $means]
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  }
  set first [partition_means $groups $own]
  set now [means_spread $first]
  set swaps {}
  for {set step 0} {$step < 40 && $now > $spread} {incr step} {
    set best ""
    foreach group $groups {
      foreach inst [lindex $group 3] {
        set master [$inst getMaster]
        foreach flavour {L R SL} {
          set twin [threshold_twin $inst $flavour]
          if {$twin eq ""} {
            continue
          }
          $inst swapMaster $twin
          sta::arrivals_invalid
          set trial [means_spread [partition_means $groups $own]]
          if {$trial < $now - 0.1 && [load_slew_of $inst] <= $slew && ($best eq "" || $trial < [lindex $best 0])} {
            set best [list $trial $inst $twin]
          }
          $inst swapMaster $master
          sta::arrivals_invalid
        }
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best now inst twin
    $inst swapMaster $twin
    sta::arrivals_invalid
    lappend swaps "[$inst getName] [$twin getName]"
  }
  set last [partition_means $groups $own]
  puts [format "clock: partition means %s ps at SS, %.1f ps apart, against %.1f; %d threshold swaps on %d branch cells, now %s ps, %.1f ps apart: %s" \
    [join [lmap {name mean} $first {format "%s %.1f" $name $mean}] ", "] [means_spread $first] $spread [llength $swaps] \
    [llength [concat {*}[lmap group $groups {lindex $group 3}]]] \
    [join [lmap {name mean} $last {format "%s %.1f" $name $mean}] ", "] [means_spread $last] [join $swaps ", "]]
  return [means_spread $last]
}

# Early and late rising clk_core arrival at a pin at the slow corner, in ps
# In a session with both corners loaded, get_property's arrival_min_rise is
# the fast corner's, so the slow corner's early arrival is read from
# report_arrival.
proc ss_arrivals {pin} {
  sta::redirect_string_begin
  report_arrival -scene ss -digits 4 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "ss_arrivals: no rising clk_core arrival at [get_full_name $pin] in '[string trim $text]'"
  }
  return [list $early $late]
}

# Mean arrival midway between early and late at the slow corner, in ps
# The project's clock tree check judges the SRAM lead and the register skew
# on this figure. On the late arrival alone, ROW's lead read 28.1 ps where
# the check read 23.6 ps (release run E): the registers' early arrival lies
# 13.4% under their late one, the SRAM pins' 11.6%.
proc mean_mid_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    lassign [ss_arrivals $pin] early late
    set total [expr {$total + ($early + $late) / 2.0}]
  }
  return [expr {$total / [llength $pins]}]
}

# The same cell at another threshold voltage, or "" where none or the flow may not use it
proc threshold_twin {inst flavour} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R|SL)$} $name _ASAP7_75t_$flavour twin] || $twin eq $name} {
    return ""
  }
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $twin]} {
      return ""
    }
  }
  set master [[ord::get_db] findMaster $twin]
  return [expr {$master eq "NULL" ? "" : $master}]
}

# Slower and faster threshold of a cell: R is slower than L, L slower than SL
proc slower_twin {inst} {
  set name [[$inst getMaster] getName]
  if {[string match *_75t_SL $name]} {
    return [threshold_twin $inst L]
  }
  if {[string match *_75t_L $name]} {
    return [threshold_twin $inst R]
  }
  return ""
}
proc faster_twin {inst} {
  set name [[$inst getMaster] getName]
  if {[string match *_75t_R $name]} {
    return [threshold_twin $inst L]
  }
  if {[string match *_75t_L $name]} {
    return [threshold_twin $inst SL]
  }
  return ""
}

# Slowest edge at the loads of a cell's output, in ps
proc load_slew_of {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [pin_slew $pin])}]
    }
  }
  return $worst
}

# SRAM clock pins
proc sram_clock_pins {macros} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $macros} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {rclk wclk}} {
          lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
  }
  return $pins
}

# Narrow the register spread by threshold swaps on the tree's buffers, in place
# Routed, ROW's registers spread over 41.0 ps at SS (late arrival; 39.3 ps on
# the check's figure) in release run E: four registers of the secret's
# clock gate at 306.9 ps hang on a leaf of their own, below a branch whose
# other leaves reach 328.7 ps, so padding the gate's branch would take its
# latest registers past the level's latest; the latest three, at 347.9 ps,
# lie behind seven delay cells of the tree stage. The buffers above the
# earliest register, from its leaf up, are tried at the next slower
# threshold, and those above the latest at the next faster one. A swap stays
# where it moves that register towards the others, takes no register below
# the buffer past the level's earliest or latest, and leaves the slew at the
# buffer's loads within the tree's target or where it was. The twins share
# the footprint, so no wire changes.
proc balance_registers_vt {macros skew} {
  set pins [register_clock_pins $macros]
  set count [llength $pins]
  set path_of {}
  set below [dict create]
  for {set index 0} {$index < $count} {incr index} {
    set cells {}
    set net [[sta::sta_to_db_pin [lindex $pins $index]] getNet]
    while {$net ne "NULL"} {
      set driver [driver_iterm $net]
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && ![string match clk_core_partition_* [$inst getName]]} {
        lappend cells $inst
        dict lappend below [$inst getName] $index
      }
      set input [clock_input $inst]
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
    lappend path_of $cells
  }
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set first_min [tcl::mathfunc::min {*}$arrivals]
  set first_max [tcl::mathfunc::max {*}$arrivals]
  set swaps {}
  set stuck_early {}
  set stuck_late {}
  for {set step 0} {$step < 400} {incr step} {
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    if {$high - $low <= $skew} {
      break
    }
    set early [lsearch -exact -real $arrivals $low]
    set late [lsearch -exact -real $arrivals $high]
    set moved 0
    foreach side {early late} {
      set index [set $side]
      set stuck stuck_$side
      if {$index in [set $stuck]} {
        continue
      }
      set done 0
      foreach inst [lindex $path_of $index] {
        set twin [expr {$side eq "early" ? [slower_twin $inst] : [faster_twin $inst]}]
        if {$twin eq ""} {
          continue
        }
        set master [$inst getMaster]
        set slew_before [load_slew_of $inst]
        $inst swapMaster $twin
        sta::arrivals_invalid
        set under [lmap at [dict get $below [$inst getName]] {get_property [lindex $pins $at] arrival_max_rise}]
        set moved_to [get_property [lindex $pins $index] arrival_max_rise]
        set slew_after [load_slew_of $inst]
        set keep [expr {$slew_after <= max($slew_before, $::env(CTS_SLEW_TARGET))}]
        if {$side eq "early"} {
          set keep [expr {$keep && $moved_to > $low + 0.5 && [tcl::mathfunc::max {*}$under] <= $high - 0.5}]
        } else {
          set keep [expr {$keep && $moved_to < $high - 0.5 && [tcl::mathfunc::min {*}$under] >= $low + 0.5}]
        }
        if {$keep} {
          lappend swaps "[$inst getName] [$twin getName]"
          set done 1
          break
        }
        $inst swapMaster $master
        sta::arrivals_invalid
      }
      if {$done} {
        set moved 1
      } else {
        lappend $stuck $index
      }
    }
    if {!$moved && $early in $stuck_early && $late in $stuck_late} {
      break
    }
  }
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  puts [format "clock: registers %.1f to %.1f ps at SS (%.1f ps), after %d threshold swaps on tree buffers %.1f to %.1f ps (%.1f ps)" \
    $first_min $first_max [expr {$first_max - $first_min}] [llength $swaps] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  foreach swap $swaps {
    puts "clock:   $swap"
  }
  return [llength $swaps]
}

# Bring the SRAM lead into its window by threshold swaps on the SRAM branch, in place
# The lead is read as the project's check reads it, midway between the early
# and late arrival at SS. Each of the branch's root and delay cells is tried
# at each threshold, and the one swap that brings the lead closest to `lead`
# stays, until it lies within `window` or no swap comes closer. One BUFx2
# moves the lead by about 19 ps and one threshold step by 4 to 8 ps.
proc sram_lead_vt {macros lead window} {
  set block [ord::get_db_block]
  set root [$block findInst clk_core_sram_root]
  if {$root eq "NULL"} {
    error "sram_lead_vt: no clk_core_sram_root in the database"
  }
  set macro_pins [sram_clock_pins $macros]
  if {[llength $macro_pins] == 0} {
    error "sram_lead_vt: no SRAM clock pins"
  }
  set registers [mean_mid_arrival [register_clock_pins $macros]]
  set cells [list $root]
  set net [[$root findITerm A] getNet]
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "" || ![string match *_delay_* [[$driver getInst] getName]]} {
      break
    }
    lappend cells [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set start [expr {$registers - [mean_mid_arrival $macro_pins]}]
  set now $start
  set swaps {}
  for {set step 0} {$step < 20 && abs($now - $lead) > $window} {incr step} {
    set best ""
    foreach inst $cells {
      set master [$inst getMaster]
      foreach flavour {L R SL} {
        set twin [threshold_twin $inst $flavour]
        if {$twin eq ""} {
          continue
        }
        $inst swapMaster $twin
        sta::arrivals_invalid
        set trial [expr {$registers - [mean_mid_arrival $macro_pins]}]
        if {abs($trial - $lead) < abs($now - $lead) - 0.1 && ($best eq "" || abs($trial - $lead) < abs([lindex $best 0] - $lead))} {
          set best [list $trial $inst $twin]
        }
        $inst swapMaster $master
        sta::arrivals_invalid
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best now inst twin
    $inst swapMaster $twin
    sta::arrivals_invalid
    lappend swaps "[$inst getName] [$twin getName]"
  }
  puts [format "clock: SRAM lead %.1f ps midway between early and late at SS against %.1f (within %.1f); %d threshold swaps on %d cells of the branch, lead now %.1f ps: %s" \
    $start $lead $window [llength $swaps] [llength $cells] $now [join $swaps ", "]]
  return $now
}

# Tree nets whose loads see more than `limit` ps at SS on extracted parasitics
# Returns {net slew ...}, worst first.
proc slow_tree_nets {limit} {
  set over {}
  foreach net [clock_tree_nets] {
    set driver [driver_iterm $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set slew [load_slew_of [$driver getInst]]
    if {$slew > $limit} {
      lappend over [list $net $slew]
    }
  }
  return [concat {*}[lsort -real -decreasing -index 1 $over]]
}

# Speed up the drivers of slow tree nets by threshold swaps, in place
# Routed, the tree's nets came out slower than the placed estimate had them:
# one ROW net read 26.3 ps placed and 61.2 ps at SS routed, over 33.7 um of
# M3 (release run G), and FE's reached 73.6 to 130.0 ps. A driver over
# `limit` takes its faster twins, R to L to SL, while the slew at its loads
# falls and the slew at its own input stays within `limit` or where it was.
# The twins share the footprint, so no wire changes. The balance by
# threshold swaps (clockvt) runs after this and keeps the slew that it finds.
proc speed_tree_drivers {limit} {
  set swaps {}
  foreach {net slew} [slow_tree_nets $limit] {
    set inst [[driver_iterm $net] getInst]
    set input [get_pins [$inst getName]/A]
    while {[set twin [faster_twin $inst]] ne ""} {
      set master [$inst getMaster]
      set input_before [pin_slew $input]
      set before [load_slew_of $inst]
      $inst swapMaster $twin
      sta::arrivals_invalid
      if {[load_slew_of $inst] < $before - 0.5 && [pin_slew $input] <= max($input_before, $limit)} {
        lappend swaps [format "%s %s %.1f to %.1f ps" [$inst getName] [$twin getName] $slew [load_slew_of $inst]]
      } else {
        $inst swapMaster $master
        sta::arrivals_invalid
        break
      }
    }
  }
  puts "clock: [llength $swaps] threshold swaps on the drivers of tree nets over $limit ps at SS"
  foreach swap $swaps {
    puts "clock:   $swap"
  }
  return [llength $swaps]
}

# Upsize the drivers of tree nets still over `limit`, at their threshold
# Each larger buffer in `sizes` is tried and the one that gives the lowest
# slew at the loads stays, where it gains at least 1 ps and keeps the slew
# at its own input within `limit` or where it was. A larger buffer has other
# pins, so its nets are routed again; FE's round, whose new nets did not
# route (runs 13 and 15), changes a few cells here at most. Drivers in
# `skip`, which have moved, are left alone, since their nets' parasitics
# are still those of the old place.
proc size_tree_drivers {limit sizes {skip {}}} {
  set resized {}
  foreach {net slew} [slow_tree_nets $limit] {
    set inst [[driver_iterm $net] getInst]
    if {[$inst getName] in $skip} {
      continue
    }
    set master [$inst getMaster]
    if {![regexp {^(BUFx\d+f?)_ASAP7_75t_(L|R|SL)$} [$master getName] -> size flavour]} {
      continue
    }
    set larger [lrange $sizes [expr {[lsearch -exact $sizes $size] + 1}] end]
    if {[lsearch -exact $sizes $size] < 0 || [llength $larger] == 0} {
      continue
    }
    set input [get_pins [$inst getName]/A]
    set input_before [pin_slew $input]
    set best $master
    set best_slew [load_slew_of $inst]
    foreach candidate $larger {
      set other [[ord::get_db] findMaster ${candidate}_ASAP7_75t_$flavour]
      if {$other eq "NULL"} {
        continue
      }
      $inst swapMaster $other
      sta::arrivals_invalid
      set after [load_slew_of $inst]
      if {$after < $best_slew - 1.0 && [pin_slew $input] <= max($input_before, $limit)} {
        set best $other
        set best_slew $after
      }
    }
    $inst swapMaster $best
    sta::arrivals_invalid
    if {$best ne $master} {
      lappend resized [format "%s %s %.1f to %.1f ps" [$inst getName] [$best getName] $slew $best_slew]
    }
  }
  puts "clock: [llength $resized] drivers of tree nets over $limit ps at SS upsized"
  foreach line $resized {
    puts "clock:   $line"
  }
  return [llength $resized]
}

# Half-perimeter of a set of points {x y ...}, in dbu
proc points_span {points} {
  set xs {}
  set ys {}
  foreach {x y} $points {
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Whether a point lies on a block (an SRAM or a partition)
proc on_block {x y} {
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

# Move the drivers of slow tree nets towards their loads
# The tree stage puts a slew buffer at most CTS_SLEW_REACH um from its
# driver, and passes the rest of the way to the buffer's output net where the
# placed estimate keeps it under its target. Routed, four of those output
# nets in release run I's FE read 57.1 to 64.0 ps at SS, on wires of 85 um
# that already ran on M6, while the nets that feed the buffers read 22.8 ps:
# the wire sets the edge there, and no faster or larger driver cured it
# (release runs H and I). A buffer whose output net is over `limit` ps at SS
# is moved along the line to its loads' centre, to the point where its input
# net and its output net span the least, the larger of the two half-
# perimeters counted, where that shortens the longer net by at least a
# quarter and the point lies off the blocks. Its nets are then routed again;
# the detailed placement after the repairs legalises the buffer.
if {![info exists ::moved_tree_drivers]} {
  set ::moved_tree_drivers {}
}
proc move_tree_drivers {limit} {
  set moves {}
  foreach {net slew} [slow_tree_nets $limit] {
    set inst [[driver_iterm $net] getInst]
    set input [$inst findITerm A]
    set output [driver_iterm $net]
    set in_net [$input getNet]
    if {$in_net eq "NULL" || [set source [driver_iterm $in_net]] eq ""} {
      continue
    }
    set in_points {}
    foreach iterm [$in_net getITerms] {
      if {[$iterm getInst] ne $inst} {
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
    set before [expr {max([points_span [concat $in_points $px $py]], [points_span [concat $out_points $px $py]])}]
    set best $before
    set best_point ""
    for {set step 1} {$step <= 50} {incr step} {
      set x [expr {round($px + ($cx - $px) * $step / 50.0)}]
      set y [expr {round($py + ($cy - $py) * $step / 50.0)}]
      set span [expr {max([points_span [concat $in_points $x $y]], [points_span [concat $out_points $x $y]])}]
      if {$span < $best && ![on_block $x $y]} {
        set best $span
        set best_point [list $x $y]
      }
    }
    if {$best_point eq "" || $best > 0.75 * $before} {
      puts [format "clock: %s stays, %.1f ps at SS, longer net %.1f um" [$inst getName] $slew [expr {$before / 1000.0}]]
      continue
    }
    lassign $best_point x y
    lappend ::moved_tree_drivers [$inst getName]
    lassign [$inst getLocation] ix iy
    $inst setLocation [expr {$ix + $x - $px}] [expr {$iy + $y - $py}]
    $inst setPlacementStatus PLACED
    lappend moves [format "%s %.1f ps at SS, moved %.1f um, longer net %.1f to %.1f um" [$inst getName] $slew \
      [expr {(abs($x - $px) + abs($y - $py)) / 1000.0}] [expr {$before / 1000.0}] [expr {$best / 1000.0}]]
  }
  sta::arrivals_invalid
  puts "clock: [llength $moves] drivers of tree nets over $limit ps at SS moved towards their loads"
  foreach line $moves {
    puts "clock:   $line"
  }
  return [llength $moves]
}
