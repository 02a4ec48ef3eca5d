# Macro halos and taps

source flow/setup.tcl
read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cut rows around macros and insert taps
# The halo is wider in x, where the macro pins need room for hold buffers.
set halo_x $::env(MACRO_HALO_X)
set halo_y $::env(MACRO_HALO_Y)
puts "taps: halo $halo_x um beside and $halo_y um above and below each macro"
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# Keep the placer out of the strips above and below back-to-back macro columns
# These strips lie away from every channel, so only repair buffers may use them.
set core [$block getCoreArea]
set macros [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set strips 0
foreach west $macros {
  foreach east $macros {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    if {[$west_box xMax] != [$east_box xMin] || [$west_box yMin] != [$east_box yMin]} {
      continue
    }
    set x0 [expr {[$west_box xMin] + round($halo_x * $dbu)}]
    set x1 [expr {[$east_box xMax] - round($halo_x * $dbu)}]
    set bottom [$core yMax]
    set top [$core yMin]
    foreach inst $macros {
      set box [$inst getBBox]
      if {[$box xMin] == [$west_box xMin]} {
        set bottom [expr {min($bottom, [$box yMin])}]
        set top [expr {max($top, [$box yMax])}]
      }
    }
    foreach {y0 y1} [list [$core yMin] $bottom $top [$core yMax]] {
      if {$y1 > $y0} {
        set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
        $blockage setSoft
        incr strips
      }
    }
  }
}
puts "taps: $strips soft blockages over back-to-back columns"

set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL)} {
    incr taps
  }
}
puts "taps: $taps tap and end cells"
write_db $::env(OUT_DB)
