# Hand-off constraints

source flow/setup.tcl
read_db $::env(IN_DB)

# Load the slow corner, at which the port budgets are referenced
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS_SS)] {
  read_liberty $lib
}

# Read the parasitics, then the mode's constraints on the routed tree at the revision's period
# The port budgets count from the register nearest the mean clock arrival,
# which is chosen when the constraints are read, so the wires must be there.
read_spef $::env(IN_SPEF)
set ::clock_tree_built 1
set ::core_period $::env(CORE_PERIOD)
read_constraints $::env(SDC)

# Write them out resolved
# The committed files take each budget from the sign-off command's own helper,
# which the chip team does not have, so the written file names the register
# clock pin nearest the mean arrival at SS instead.
set written $::env(OUT_FILE).written
write_sdc -no_timestamp $written
set input [open $written]
set text [read $input]
close $input
file delete $written
set output [open $::env(OUT_FILE) w]
puts $output "# $::env(LEVEL) $::env(MODE) constraints, $::env(REVISION) revision, clk_core at $::core_period ps"
puts $output "# Written by flow/handoff.tcl from $::env(SDC) on the routed database,"
puts $output "# with each port budget counted from the register clock pin nearest the mean arrival at SS."
puts -nonewline $output $text
close $output
puts "handoff: $::env(OUT_FILE)"
