# Probe of run 29: slew at the loads of the clock tree nets on a routed, extracted database (not a check; run with make explore, IN_DB and IN_SPEF)
source flow/setup.tcl
source flow/clock.tcl
read_db $::env(IN_DB)
read_timing_views
set ::clock_tree_built 1
read_spef -corner ss $::env(IN_SPEF)
read_spef -corner ff $::env(IN_SPEF)
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set rows {}
set nets [clock_tree_nets]
foreach net $nets {
  lappend rows [list [load_slew $net] [$net getName]]
}
set rows [lsort -real -decreasing -index 0 $rows]
set over 0
foreach r $rows { if {[lindex $r 0] > 60} { incr over } }
puts "probe: [llength $nets] tree nets, $over with loads over 60 ps at SS"
foreach r [lrange $rows 0 11] { puts [format "probe: %.1f ps at the loads of %s" {*}$r] }
