# Probe of run 29: the top's tree nets with loads across FE or far from their driver
# Not part of the flow. Run as IN_DB=build/asd_top/4_cts.odb make LEVEL=asd_top explore SCRIPT=runs/29_cross.tcl
source flow/setup.tcl
source flow/clock.tcl
read_db $::env(IN_DB)
read_timing_views
read_constraints $::env(SDC_FUNC)
set boxes [block_boxes asd_fe]
puts "probe: FE box $boxes"
set n 0
foreach net [clock_tree_nets] {
  set d [driver_iterm $net]
  if {$d eq ""} { continue }
  incr n
  set far [far_side_loads $net $d $boxes]
  set fl [farthest_load $net $d]
  set loads 0
  foreach it [$net getITerms] { if {[$it isInputSignal]} { incr loads } }
  if {[llength $far] > 0 || $fl > 40000} {
    lassign [$d getAvgXY] ok x y
    puts [format "probe: %-55s driver %-40s at (%.1f,%.1f) loads %d across %d farthest %.1f um" [$net getName] [[$d getInst] getName] [expr $x/1000.0] [expr $y/1000.0] $loads [llength $far] [expr $fl/1000.0]]
  }
}
puts "probe: $n driven tree nets"
