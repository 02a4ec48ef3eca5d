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

# Check antennas, write the database, extract and time the round's result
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
}
