# Abstract and timing views

source flow/setup.tcl
read_db $::env(IN_DB)
set view $::env(VIEW)

# Write the abstract LEF
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_FILE)
  puts "abstract: $::env(OUT_FILE)"
  exit
}

# Load one corner only
# With several corners loaded, the fast view takes the slow corner's clock-to-output.
foreach lib [concat $::env(${view}_LIBS) $::env(MACRO_LIBS_${view})] {
  read_liberty $lib
}

# Time without the clock port's driver, which write_timing_model would count into every arc
# The ECO revision's views are timed at its own period, and the parasitics are
# read first, since the constraints pick their reference register when read.
set ::clock_tree_built 1
set ::writing_timing_model 1
if {[info exists ::env(CORE_PERIOD)] && $::env(CORE_PERIOD) ne ""} {
  set ::core_period $::env(CORE_PERIOD)
}
read_spef $::env(IN_SPEF)
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(LEVEL)_$view $::env(OUT_FILE)
puts "abstract: $::env(OUT_FILE) at $view"

# Record the registers' mean clock arrival against the slew at the clock port
# The top's tree balances against it. The view is timed with an ideal edge at
# the clock port, while the top's tree delivers 15 to 86 ps of slew at SS,
# which put ROW's registers 15 to 21 ps later than the ideal figure (run 18c).
# The table gives the mean for each input slew; the top interpolates it at
# the slew that its tree delivers to each partition's pin.
source flow/clock.tcl
set pins [register_clock_pins $::env(SRAM_MASTERS)]
set file [open [file rootname $::env(OUT_FILE)].latency w]
puts $file "# Mean register clock arrival of $::env(LEVEL) at $view, written by flow/abstract.tcl"
puts $file "# clk_core input slew (ps), mean arrival (ps)"
foreach slew {0 20 40 60 80 100 120 140 160 180 200} {
  set_input_transition $slew [get_ports clk_core]
  set arrival [mean_arrival $pins]
  puts $file [format "%d %.2f" $slew $arrival]
  puts "abstract: mean register clock arrival [format %.1f $arrival] ps at $view with [format %d $slew] ps of input slew"
}
close $file

# Give the clock tree path arcs the partitions' own trees
# write_timing_model picks the earliest and latest sink by their latency
# with the internal clock latency of a partition's view, but writes the
# sink's arrival without it: the top's view from run 18d read 225.1 ps (min)
# and 158.9 ps (max) on clk_core at SS, the arrivals at a ROW's and at FE's
# clock pins, while its sinks reach from 483.5 to 569.1 ps with the
# partitions' trees (both without derates). Each arc takes the latency less the source latency
# from report_clock_latency -include_internal_latency, read as the view is
# written: with no slew at the clock port and without the derates, which
# write_timing_model leaves out (ROW's view read 258.36 and 315.82 ps, the
# derated report 245.44 and 331.61, 0.95 and 1.05 times those). A level
# without partitions has no internal latency, and its view is left as
# written.
proc clock_tree_latencies {clock} {
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -clock $clock -digits 5
  set text [sta::redirect_string_end]
  set latencies [dict create]
  set edge ""
  set source ""
  foreach line [split $text \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to]} {
      if {$from ne $to} {
        error "abstract: $clock has a $from to $to clock path, which the view's arcs cannot carry"
      }
      set edge $from
    } elseif {[regexp {^\s*(\S+)\s+(\S+)\s+source latency$} $line -> min max]} {
      set source [list $min $max]
    } elseif {[regexp {^\s*(\S+)\s+(\S+)\s+latency$} $line -> min max]} {
      if {$edge eq "" || $source eq ""} {
        error "abstract: cannot read the clock latency report of $clock at '$line'"
      }
      dict set latencies $edge min [expr {$min - [lindex $source 0]}]
      dict set latencies $edge max [expr {$max - [lindex $source 1]}]
      set edge ""
      set source ""
    }
  }
  if {![dict exists $latencies rise] || ![dict exists $latencies fall]} {
    error "abstract: no rise and fall latency of $clock in its report"
  }
  return $latencies
}

proc patch_clock_tree_arcs {file latencies_of} {
  set channel [open $file]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  set pin ""
  set type ""
  set edge ""
  set patched 0
  set seen 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      set type ""
    } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> bound]} {
      set type $bound
    } elseif {[regexp {timing_type :} $line]} {
      set type ""
    } elseif {$type ne "" && [regexp {cell_(rise|fall)\(} $line -> rf]} {
      set edge $rf
    } elseif {$type ne "" && $edge ne "" && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);)$} $line -> head value tail]} {
      if {![dict exists $latencies_of $pin]} {
        error "abstract: $file has clock tree path arcs on $pin, which has no clock"
      }
      set latency [dict get $latencies_of $pin $edge $type]
      incr seen
      if {abs($latency - $value) > 0.005} {
        puts [format "abstract: %s %s_clock_tree_path %s %.2f ps as written, %.2f ps with the partitions' trees" $pin $type $edge $value $latency]
        set line [format "%s%.5f%s" $head $latency $tail]
        incr patched
      }
      set edge ""
    }
    lappend out $line
  }
  if {$seen != 4 * [dict size $latencies_of]} {
    error "abstract: $file holds $seen clock tree path values, not four on each of [dict keys $latencies_of]"
  }
  if {$patched > 0} {
    set channel [open $file w]
    puts $channel [join $out \n]
    close $channel
  }
  puts "abstract: $patched of $seen clock tree path values given the partitions' trees"
}

set_input_transition 0 [get_ports clk_core]
unset_timing_derate
set latencies_of [dict create]
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] == 1 && [get_ports -quiet [get_full_name $sources]] ne ""} {
    dict set latencies_of [get_full_name $sources] [clock_tree_latencies [get_name $clock]]
  }
}
patch_clock_tree_arcs $::env(OUT_FILE) $latencies_of
