# Global placement

source flow/setup.tcl
read_db $::env(IN_DB)
read_timing_views
read_constraints $::env(SDC_FUNC)
set_wire_parasitics
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# Place for timing, and for routing where the level needs it
# Each timing-driven pass resizes virtually and weights the worst nets.
set place_options [list -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
if {$::env(PLACE_TIMING_DRIVEN)} {
  lappend place_options -timing_driven
}
if {$::env(PLACE_ROUTABILITY)} {
  set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25
  lappend place_options -routability_driven
}
puts "global_place: $place_options"
global_placement {*}$place_options

# Join the supplies of buffers added for timing
global_connect

# Estimate timing
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(OUT_DB)
