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
# With both corners loaded, the fast view takes the slow corner's clock-to-output.
set corner [string toupper $view]
foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS_${corner})] {
  read_liberty $lib
}

# Time without the clock port's driver, which write_timing_model would count into every arc
set ::writing_timing_model 1
read_constraints $::env(SDC_FUNC)
set_wire_parasitics
estimate_parasitics -placement
write_timing_model -library_name $::env(LEVEL)_$view $::env(OUT_FILE)
puts "abstract: $::env(OUT_FILE) at $view"
