# Global route for congestion

source flow/setup.tcl
read_db $::env(IN_DB)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25

# Route and keep the congestion report
# The run goes on through congestion, so that the overflow is counted rather than stopping the flow.
utl::teeStringBegin
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file [file rootname $::env(REPORT)].congestion.rpt
set log [utl::teeStringEnd]

# Record the overflow
set overflow "unknown"
regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow
set report [open $::env(REPORT) w]
puts $report "level    $::env(LEVEL)"
puts $report "overflow $overflow"
close $report
if {$overflow eq "unknown"} {
  error "global_route: no overflow total in the router's report"
}

# Save the congestion map
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {{Heat Maps/Routing Congestion} true} $::env(CONGESTION_PNG)
puts "global_route: overflow $overflow, map in $::env(CONGESTION_PNG)"
if {$overflow > 0} {
  error "global_route: $overflow tracks of overflow on $::env(LEVEL)"
}
