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
# The ECO revision's views are timed at its own period.
set ::clock_tree_built 1
set ::writing_timing_model 1
if {[info exists ::env(CORE_PERIOD)] && $::env(CORE_PERIOD) ne ""} {
  set ::core_period $::env(CORE_PERIOD)
}
read_constraints $::env(SDC_FUNC)
read_spef $::env(IN_SPEF)
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(LEVEL)_$view $::env(OUT_FILE)
puts "abstract: $::env(OUT_FILE) at $view"

# Record the registers' mean clock arrival, which the top's tree balances against
source flow/clock.tcl
set arrival [mean_arrival [register_clock_pins $::env(SRAM_MASTERS)]]
set file [open [file rootname $::env(OUT_FILE)].latency w]
puts $file [format %.2f $arrival]
close $file
puts "abstract: mean register clock arrival [format %.1f $arrival] ps at $view"
