# Floorplan

source flow/setup.tcl

# Read the netlist
puts "floorplan: reading $::env(IN_NETLIST)"
read_physical_views
read_verilog $::env(IN_NETLIST)
link_design $::env(TOP)
set block [ord::get_db_block]

# Sum cell and macro area
# Flops are counted as the scan flops that replace them before placement.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / 1e6}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "floorplan: %d instances, %.1f um2 of cells (%d flops as scan flops), %.1f um2 of macros" \
  [llength [$block getInsts]] $cell_area $flops $macro_area]

# Derive the core from the utilization
# Taps are estimated at one per 25 um of row plus two end caps.
set utilization $::env(UTILIZATION)
set row_height 0.27
set tap_area [expr {0.108 * $row_height}]
set width [expr {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne "" ? $::env(CORE_WIDTH) : 0}]
set height [expr {[info exists ::env(CORE_HEIGHT)] && $::env(CORE_HEIGHT) ne "" ? $::env(CORE_HEIGHT) : 0}]
set needed [expr {($cell_area + $macro_area) / $utilization}]
if {$height == 0 && $::env(CORE_ROWS_RULE) ne ""} {
  set rows [exec $::env(PYTHON) flow/plan.py $::env(CORE_ROWS_RULE) $::env(ROW_PIN_FILE) $cell_area $width $::env(CORE_MARGIN_Y)]
  set height [expr {$rows * $row_height}]
  puts [format "floorplan: core height %.3f um, %d rows, from the routed area at %.0f%% utilization" $height $rows [expr {$utilization * 100}]]
} elseif {$width == 0} {
  set rows [expr {$height / $row_height}]
  set width [expr {($needed + $rows * 2 * $tap_area) / ($height - $rows * $tap_area / 25.0)}]
  set width [expr {ceil($width / 0.432) * 0.432}]
  puts [format "floorplan: core width %.3f um derived for %.0f%% utilization" $width [expr {$utilization * 100}]]
} elseif {$height == 0} {
  set height [expr {$needed / ($width - 2 * $tap_area / $row_height - $tap_area * $width / 25.0 / $row_height)}]
  # Round up to an even number of rows
  set height [expr {ceil($height / 0.54) * 0.54}]
  puts [format "floorplan: core height %.3f um derived for %.0f%% utilization" $height [expr {$utilization * 100}]]
}
set core_area [expr {$width * $height}]
puts [format "floorplan: core %.3f x %.3f um, %.1f um2, %.1f%% utilization before taps" \
  $width $height $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Create the die, the rows and the tracks
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
source $::env(TRACKS_TCL)

puts "floorplan: writing $::env(OUT_DB)"
write_db $::env(OUT_DB)
