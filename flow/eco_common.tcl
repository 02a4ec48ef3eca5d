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
