# Top global placement

source flow/setup.tcl
read_db $::env(IN_DB)
read_timing_views
read_constraints $::env(SDC_FUNC)
set_wire_parasitics
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# Place for timing
set place_options [list -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
if {$::env(PLACE_TIMING_DRIVEN)} {
  lappend place_options -timing_driven
}
puts "global_place: $place_options"
global_placement {*}$place_options

# Find the south logic region
# It lies between the two partitions below FE, from the core's edge up to FE.
set fe ""
set west ""
set east ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "asd_fe"} {
    set fe [$inst getBBox]
  }
}
if {$fe eq ""} {
  error "global_place_top: no FE instance"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "asd_row"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] > [$fe yMin]} {
    continue
  }
  if {$west eq "" || [$box xMax] < [$west xMax]} {
    set west $box
  }
  if {$east eq "" || [$box xMin] > [$east xMin]} {
    set east $box
  }
}
set margin [expr {int(2 * $::env(MACRO_HALO_X) * 1000)}]
set core [$block getCoreArea]
set x0 [expr {[$west xMax] + $margin}]
set x1 [expr {[$east xMin] - $margin}]
set y0 [expr {[$core yMin] + $margin}]
set y1 [expr {[$fe yMin] - $margin}]
puts [format "global_place: south region %.2f %.2f %.2f %.2f um" [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]]

# Move the statistics and epoch registers and gates into the south region
# The placer put a counter's bits on both sides of FE, and its gated clock
# leaves ran 130 um across it (run 11). A placement region kept every other
# top cell out of the half below FE, whose global route then overflowed by
# 2,532 (run 14). The named cells are moved instead: a cell north of FE is
# mirrored below it, every one is brought inside the region, and they stay
# fixed while the rest of the top is placed again around them.
set moved {}
foreach inst [$block getInsts] {
  if {![regexp {^([A-Za-z_0-9]+)\.} [$inst getName] -> module] || $module ni $::env(PLACE_SOUTH_CELLS)} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$y > [$fe yMax]} {
    set y [expr {[$fe yMin] - ($y - [$fe yMax])}]
  }
  set x [expr {min(max($x, $x0), $x1 - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, $y0), $y1 - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend moved $inst
}
if {[llength $moved] == 0} {
  error "global_place_top: no cell of $::env(PLACE_SOUTH_CELLS) to move"
}
puts "global_place: [llength $moved] statistics and epoch cells in the south region"

# Place the rest again around them
global_placement -incremental {*}$place_options
foreach inst $moved {
  $inst setPlacementStatus PLACED
}

# Join the supplies of buffers added for timing
global_connect

# Estimate timing
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(OUT_DB)
