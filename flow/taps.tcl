# Macro halos and taps

source flow/setup.tcl
source flow/clock_windows.tcl
read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Split rows around hard blockages and macros
# A channel kept plain gets no row, so it holds no taps and no cells.
# Pieces narrower than the minimum width could miss every supply strap, so they are dropped.
set halo_x $::env(MACRO_HALO_X)
set halo_y $::env(MACRO_HALO_Y)
set grow_x [expr {round($halo_x * $dbu)}]
set grow_y [expr {round($halo_y * $dbu)}]
set min_width [expr {round($::env(ROW_MIN_WIDTH) * $dbu)}]
set obstacles [list]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $grow_x}] [expr {[$box yMin] - $grow_y}] [expr {[$box xMax] + $grow_x}] [expr {[$box yMax] + $grow_y}]]
  }
}
set split 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set cuts [list]
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$y0 < [$row_box yMax] && $y1 > [$row_box yMin] && $x0 < [$row_box xMax] && $x1 > [$row_box xMin]} {
      lappend cuts [list $x0 $x1]
    }
  }
  if {[llength $cuts] == 0 && [$row_box dx] >= $min_width} {
    continue
  }
  set site [$row getSite]
  set step [$row getSpacing]
  set origin [$row_box xMin]
  set free_start $origin
  set segments [list]
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cut_start cut_end
    if {$cut_start > $free_start} {
      lappend segments [list $free_start $cut_start]
    }
    set free_start [expr {max($free_start, $cut_end)}]
  }
  if {$free_start < [$row_box xMax]} {
    lappend segments [list $free_start [$row_box xMax]]
  }
  set name [$row getName]
  set orient [$row getOrient]
  set y [$row_box yMin]
  odb::dbRow_destroy $row
  set index 0
  foreach segment $segments {
    lassign $segment start end
    set first [expr {$origin + int(ceil(double($start - $origin) / $step)) * $step}]
    set sites [expr {($end - $first) / $step}]
    if {$sites * $step >= $min_width && $sites > 0} {
      odb::dbRow_create $block ${name}_$index $site $first $y $orient HORIZONTAL $sites $step
      incr index
    }
  }
  incr split
}
puts "taps: $split rows split around blockages and macros"

# Drop the rows in short bands between a macro and the core's north or south edge
# At the top those bands are 2.4 um tall since FE grew (run 24), and the grid
# could not join their rails to M7 (PDN-0179).
set band_limit [expr {round($::env(EDGE_BAND_LIMIT) * $dbu)}]
set core [$block getCoreArea]
set dropped 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $grow_x}]
  set x1 [expr {[$box xMax] + $grow_x}]
  set bands [list]
  if {[$box yMin] - [$core yMin] < $band_limit} {
    lappend bands [list [$core yMin] [$box yMin]]
  }
  if {[$core yMax] - [$box yMax] < $band_limit} {
    lappend bands [list [$box yMax] [$core yMax]]
  }
  foreach band $bands {
    lassign $band y0 y1
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] >= $y0 && [$row_box yMax] <= $y1 && [$row_box xMin] < $x1 && [$row_box xMax] > $x0} {
        set site [$row getSite]
        set step [$row getSpacing]
        set name [$row getName]
        set orient [$row getOrient]
        set origin [$row_box xMin]
        set end [$row_box xMax]
        set y [$row_box yMin]
        odb::dbRow_destroy $row
        incr dropped
        foreach piece [list [list $origin $x0] [list $x1 $end]] {
          lassign $piece start stop
          set first [expr {$origin + int(ceil(double($start - $origin) / $step)) * $step}]
          set sites [expr {($stop - $first) / $step}]
          if {$sites > 0 && $sites * $step >= $min_width} {
            odb::dbRow_create $block ${name}_[expr {$start == $origin ? "w" : "e"}] $site $first $y $orient HORIZONTAL $sites $step
          }
        }
      }
    }
  }
}
puts "taps: $dropped rows cut under or over macros within [format %.1f $::env(EDGE_BAND_LIMIT)] um of the core's edge"

# Insert taps
# The halo is wider in x, where the macro pins need room for hold buffers.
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
set column_bottom [$core yMax]
foreach inst $macros {
  set column_bottom [expr {min($column_bottom, [[$inst getBBox] yMin])}]
}
set strips 0
foreach west $macros {
  foreach east $macros {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    if {[$west_box xMax] != [$east_box xMin] || [$west_box yMin] != [$east_box yMin] || [$west_box yMin] != $column_bottom} {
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

# Block the windows for the ROWs' clock leaves between their tap and end cells
# The placer must keep its cells out until the tree stage opens them; a
# blockage over a tap cell fails the placement check (DPL-0033, run 19d).
set blocked [block_clock_windows $block]
puts "taps: [llength [clock_windows $block]] clock windows blocked by $blocked blockages between their tap cells"

set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL)} {
    incr taps
  }
}
puts "taps: $taps tap and end cells"
write_db $::env(OUT_DB)
