# Fill, netlist and parasitics

source flow/setup.tcl
read_db $::env(IN_DB)

# Rename nets that share an instance's name
# Verilog and SPEF readers keep wires and cells in one name space, and the
# clock branch buffers name their output nets after themselves.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_clock"
  }
}

# Fill the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the database, DEF and netlist before extraction, which drops the router's patches
set out [file rootname $::env(OUT_DB)]
write_db $::env(OUT_DB)
write_def $out.def
write_verilog -remove_cells $::env(FILL_CELLS) $out.v

# Extract with the platform's one rule set
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out.spef

# The extraction's date left out of the parasitics
# The writer stamps the file with the time of writing, so two builds of one
# commit wrote parasitics that differed in that line only (run 26).
set channel [open $out.spef r]
fconfigure $channel -translation binary
set text [read $channel]
close $channel
if {![regsub {\n\*DATE "[^"\n]*"\n} $text "\n*DATE \"not recorded\"\n" text]} {
  error "finish: no *DATE line in $out.spef"
}
set channel [open $out.spef w]
fconfigure $channel -translation binary
puts -nonewline $channel $text
close $channel
puts "finish: $::env(OUT_DB), $out.def, $out.v, $out.spef"
