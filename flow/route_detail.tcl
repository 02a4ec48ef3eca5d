# Detailed route

source flow/setup.tcl
read_db $::env(IN_DB)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# Route and count what is left
detailed_route -output_drc [file rootname $::env(OUT_DB)].drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "route_detail: nets are left unrouted"
}

write_db $::env(OUT_DB)
