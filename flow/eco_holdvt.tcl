# Hold repair of a routed round by threshold swaps, in a new session
# flow/eco_common.tcl (finish_round) starts this when a round with holdvt
# ends with hold below 0 after routing. The round's database, as written
# before its extraction, is timed on the round's extracted parasitics; cells
# on hold-failing paths take their RVT twins in place, which keep every pin
# and wire, and the database and parasitics are written again.

source flow/setup.tcl
source flow/eco_common.tcl
read_db $::env(OUT_DB)
read_timing_views
set out [file rootname $::env(OUT_DB)]
set report [open $::env(REPORT) a]
set started $::env(ECO_STARTED)

read_timing $out.spef
unset_case_analysis [get_ports scan_en]
swap_hold_cells $::env(HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_en]
record_timing "after hold swaps (routed, as extracted)"
write_db $::env(OUT_DB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out.spef
read_timing $out.spef
record_timing "after hold swaps (extracted afresh)"
close $report
