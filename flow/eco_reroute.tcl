# The end of a closing or ECO round, routed again in a new session
# flow/eco.tcl starts this when its own detailed route left violations.
# Where violations are still left, the signal nets named in them are unrouted
# and the round is routed once more in one further new session
# (ECO_REROUTE_PASS counts the sessions; at most ECO_REROUTE_PASSES).

source flow/setup.tcl
source flow/eco_common.tcl
read_db $::env(IN_DB)
read_timing_views
set block [ord::get_db_block]
set out [file rootname $::env(OUT_DB)]
set report [open $::env(REPORT) a]
set started $::env(ECO_STARTED)
set pass [expr {[info exists ::env(ECO_REROUTE_PASS)] ? $::env(ECO_REROUTE_PASS) : 1}]
set passes 2

# Route in detail on the round's guides and wires
file delete -force $out.drc.rpt
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set attempts [route_in_detail $out.drc.rpt]
if {![file exists $out.drc.rpt]} {
  error "eco: the router wrote no report $out.drc.rpt"
}
set channel [open $out.drc.rpt]
set text [read $channel]
close $channel
set violations [regexp -all -line {^\s*violation type} $text]
record "router: $violations violations in new session $pass, $attempts reruns after DRT-1231"

# Route the nets at the violations afresh
# The top's first closing round of release run M and of run 26 left 2 metal
# spacing violations in its second session, between the VDD rail and the
# trunk net's wire at the pin of the ROW0 leaf buffer beside the new
# partition padding buffer, after 64 iterations of the router.
if {$violations > 0 && $pass < $passes} {
  set nets [violation_nets $text]
  if {[llength $nets] == 0} {
    error "eco: $violations routing violations left and none names a signal net, see $out.drc.rpt"
  }
  foreach net $nets {
    unroute $net
  }
  record "router: [llength $nets] nets at the violations unrouted ([join [lmap net $nets {$net getName}] {, }]), routed again in new session [expr {$pass + 1}]"
  write_db $out.reroute_[expr {$pass + 1}].odb
  close $report
  set ::env(IN_DB) $out.reroute_[expr {$pass + 1}].odb
  set ::env(ECO_REROUTE_PASS) [expr {$pass + 1}]
  exec [info nameofexecutable] -exit -no_init -no_splash -threads $::env(THREADS) flow/eco_reroute.tcl >@ stdout 2>@ stderr
  exit
}
if {$violations > 0} {
  error "eco: $violations routing violations left, see $out.drc.rpt"
}

finish_round
