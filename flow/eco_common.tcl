# Timing records and the end of a closing or ECO round
# Sourced by flow/eco.tcl and by flow/eco_reroute.tcl, which ends a round in a new session.

# Record one line of timing, in the log and the report
proc record_timing {stage} {
  set line [format "%-46s setup %7.1f ps (%d failing, tns %.1f) at ss, hold %7.1f ps at ff (%d failing), %7.1f ps at ss" \
    $stage [sta::worst_slack -corner ss -max] [failing_endpoints max ss] [sta::total_negative_slack -corner ss -max] \
    [sta::worst_slack -corner ff -min] [failing_endpoints min ff] [sta::worst_slack -corner ss -min]]
  record $line
}

proc record {text} {
  set line [format "%4d s  %s" [expr {[clock seconds] - $::started}] $text]
  puts "eco: $line"
  puts $::report $line
  flush $::report
}

proc failing_endpoints {side corner} {
  set count 0
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 -slack_max -1e-3] {
    incr count
  }
  return $count
}

# Time at the ECO's period against the built tree
# The parasitics are read ahead of the constraints, because the port budgets
# count from the register nearest the mean clock arrival, and that register is
# chosen when the constraints are read. Read the other way round, the choice
# moved ROW's input paths by 10 ps against sign-off.
proc read_timing {spef} {
  read_spef -corner ss $spef
  read_spef -corner ff $spef
  set ::core_period $::env(ECO_PERIOD_PS)
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
}

# Take a net's wire away, so that the router routes it again
proc unroute {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The signal nets named in a router's violation report, each once, sorted by name
# Supply nets (VDD, VSS) are special and are left as they are.
proc violation_nets {text} {
  set block [ord::get_db_block]
  set names {}
  foreach {match name} [regexp -all -inline -line {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set name [string map {\\ ""} $name]
      set net [$block findNet $name]
    }
    if {$net eq "NULL"} {
      error "eco: the router's report names net $name, which is not in the database"
    }
    if {![$net isSpecial] && [lsearch -exact $names $name] < 0} {
      lappend names $name
    }
  }
  return [lmap name [lsort $names] {$block findNet $name}]
}

# One detailed route, which returns the router's message if it stopped
proc route_changed {report} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report -droute_end_iter 64 -verbose 1} message]
  set output [utl::teeStringEnd]
  return [expr {$failed ? "$message\n$output" : ""}]
}

# Route in detail, and again where a pin has no access point
# On a routed level the router can stop with DRT-1231 at a pin of a net that
# was not changed. That net is unrouted too, and the router runs again. In
# release run F the top's first closing round met it at the same scan enable
# pin in the round's own session and again in the new session that routed
# the round a second time, which then stopped. Returns the number of reruns.
proc route_in_detail {report} {
  set block [ord::get_db_block]
  set attempts 0
  while {[set message [route_changed $report]] ne ""} {
    incr attempts
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $message]
    if {$attempts > 5 || [llength $pins] == 0} {
      error "eco: detailed route failed: [string range $message 0 2000]"
    }
    foreach {match pin} $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: detailed route failed at $pin, which names no instance: $message"
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      record "DRT-1231 at $pin, net [$net getName] routed again"
      unroute $net
    }
  }
  return $attempts
}

# Twin of a cell's master at another threshold, or NULL
# A twin that the tools may not insert (a scan flop) is allowed where the
# cell already is of that kind, since the swap keeps its function and pins.
proc vt_twin {inst flavour} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R|SL)$} $name _ASAP7_75t_$flavour twin] || $twin eq $name} {
    return NULL
  }
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $twin] && ![string match $pattern $name]} {
      return NULL
    }
  }
  return [[ord::get_db] findMaster $twin]
}

# Setup slack at each data input of a cell, as {pin slack ...}
# A register's own setup time rises with RVT (23.3 to 34.2 ps for one of FE's
# scan flops, run 15), so a swap must keep setup at its inputs as well.
proc input_setup_slacks {inst} {
  set slacks {}
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      lappend slacks $pin $slack
    }
  }
  return $slacks
}

# Whether every data input keeps its setup slack at the margin, or where it was
proc inputs_keep_setup {inst before margin} {
  foreach {pin slack} $before {
    set after [get_property $pin slack_max]
    if {[string is double -strict $after] && $after < min($slack, $margin)} {
      return 0
    }
  }
  return 1
}

# Repair hold by swapping cells on the path to RVT in place, at every loaded corner
# On FE's routed level, routing every net of 67 hold buffers did not converge
# (569 violations after 11 passes, run 15), while the misses were 0.1 to
# 3.9 ps behind LVT scan flops. A slower twin of a cell on the worst path,
# the launching register included, is kept where it raises the endpoint's
# hold slack and leaves setup at the cell's output at the setup margin.
proc swap_hold_cells {margin} {
  set swapped 0
  set tried {}
  set exhausted {}
  while {$swapped < 2000} {
    set path_end ""
    foreach candidate [find_timing_paths -path_delay min -group_path_count 10000 -slack_max [expr {$margin - 1e-3}]] {
      if {[get_full_name [$candidate pin]] ni $exhausted} {
        set path_end $candidate
        break
      }
    }
    if {$path_end eq ""} {
      break
    }
    set endpoint [$path_end pin]
    set stages {}
    foreach pin [[$path_end path] pins] {
      if {[sta::pin_direction $pin] ne "output" || [sta::is_clock $pin]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [$inst getName] in $tried || [vt_twin $inst R] eq "NULL"} {
        continue
      }
      lappend stages [list [get_property $pin slack_max] $inst $pin]
    }
    if {![llength $stages]} {
      lappend exhausted [get_full_name $endpoint]
      continue
    }
    lassign [lindex [lsort -real -decreasing -index 0 $stages] 0] setup inst output
    lappend tried [$inst getName]
    set master [$inst getMaster]
    set hold_before [get_property $endpoint slack_min]
    set inputs [input_setup_slacks $inst]
    $inst swapMaster [vt_twin $inst R]
    if {[get_property $endpoint slack_min] > $hold_before + 0.1 && [get_property $output slack_max] >= $::env(SETUP_MARGIN)
        && [inputs_keep_setup $inst $inputs $::env(SETUP_MARGIN)]} {
      incr swapped
    } else {
      $inst swapMaster $master
    }
  }
  sta::arrivals_invalid
  record "hold: $swapped cells swapped to RVT in place, [llength $tried] tried, [llength $exhausted] endpoints left with no swap to make"
}

# Check antennas, write the database, extract and time the round's result
# A round that repairs hold by threshold swaps (holdvt) and ends with hold
# below 0 at FF or SS after routing repairs it once more, on the extracted
# parasitics, in a new session (flow/eco_holdvt.tcl). In release run O,
# ROW's second round upsized and moved the driver of a gated tree net after
# its hold swaps; routed, the net took 14.8 fF against 26.8 fF before, a
# register on it launched 18 ps earlier, and a scan shift path to a register
# on a sibling branch missed hold by 2.2 ps at FF, where the round's estimate
# had every endpoint at +5.0 ps or better (run 27). The new session reads the
# database as written before the extraction: a database written after
# extract_parasitics, with the swaps made in this session, failed the next
# round's detailed route with 1,931 connectivity breaks (release run P).
proc finish_round {} {
  set out [file rootname $::env(OUT_DB)]
  # Check antennas on the new wires
  # The ASAP7 rules hold no antenna data, so this is expected to find nothing.
  record "antennas: [check_antennas] violating nets"

  write_db $::env(OUT_DB)

  # Time on fresh parasitics, with the finish stage's rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out.spef
  read_timing $out.spef
  record_timing "after routing (extracted afresh)"
  close $::report

  if {"holdvt" in $::env(ECO_REPAIRS)
      && min([sta::worst_slack -corner ff -min], [sta::worst_slack -corner ss -min]) < 0} {
    set ::env(ECO_STARTED) $::started
    exec [info nameofexecutable] -exit -no_init -no_splash -threads $::env(THREADS) flow/eco_holdvt.tcl >@ stdout 2>@ stderr
  }
}
