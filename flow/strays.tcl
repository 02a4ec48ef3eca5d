# Cells placed far from their nets

# The resizer can place a new buffer of a net that crosses a partition on the
# core's lowest row, 100 um and more from every pin of that net: the slew
# repair of the statistics carry net across FE put its middle buffer at
# (230.0, 5.1) um, between pins at y 94 and 125 um, before any legalisation,
# and setup missed by 215 ps there (run 16). A standard cell whose centre lies
# more than `reach` um outside the box of the other pins on its nets is moved
# to that box's centre, and the next detailed placement legalises it nearby.
# Nets with more than `fanout` pins are left out of a cell's box, since they
# span much of the die. A cell on a net with a port stays where it is: until
# run 18 the top's rows nearest its east and west pins lay at the die's
# corners, where the placer put those port buffers; since then the strips
# beside the partitions' ends hold them, beside their pins. With `move` 0 the
# cells are only listed.
proc pull_in_strays {reach fanout move {report 20}} {
  set block [ord::get_db_block]
  set limit [expr {$reach * [$block getDbUnitsPerMicron]}]
  set listed 0
  set found 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] in {FIRM LOCKED COVER NONE UNPLACED}} {
      continue
    }
    set points 0
    set on_port 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        set on_port 1
        break
      }
      set others [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      if {$others < 1 || $others > $fanout} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        lassign [$other getAvgXY] ok x y
        if {!$ok} {
          set box [[$other getInst] getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {$points == 0} {
          lassign [list $x $y $x $y] x0 y0 x1 y1
        } else {
          set x0 [expr {min($x0, $x)}]
          set y0 [expr {min($y0, $y)}]
          set x1 [expr {max($x1, $x)}]
          set y1 [expr {max($y1, $y)}]
        }
        incr points
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] ok x y
        if {!$ok} {
          continue
        }
        if {$points == 0} {
          lassign [list $x $y $x $y] x0 y0 x1 y1
        } else {
          set x0 [expr {min($x0, $x)}]
          set y0 [expr {min($y0, $y)}]
          set x1 [expr {max($x1, $x)}]
          set y1 [expr {max($y1, $y)}]
        }
        incr points
      }
    }
    if {$on_port || $points == 0} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set dx [expr {max(0, $x0 - $cx, $cx - $x1)}]
    set dy [expr {max(0, $y0 - $cy, $cy - $y1)}]
    if {$dx + $dy <= $limit} {
      continue
    }
    incr found
    set nx [expr {($x0 + $x1) / 2}]
    set ny [expr {($y0 + $y1) / 2}]
    if {$listed < $report} {
      puts [format "strays: %s (%s) at (%.1f, %.1f) um, %.1f um outside its nets' pins, %s (%.1f, %.1f)" \
        [$inst getName] [$master getName] [expr {$cx / 1000.0}] [expr {$cy / 1000.0}] [expr {($dx + $dy) / 1000.0}] \
        [expr {$move ? "moved to" : "their centre at"}] [expr {$nx / 1000.0}] [expr {$ny / 1000.0}]]
      incr listed
    }
    if {$move} {
      $inst setLocation [expr {$nx - ([$box xMax] - [$box xMin]) / 2}] [expr {$ny - ([$box yMax] - [$box yMin]) / 2}]
      $inst setPlacementStatus PLACED
    }
  }
  puts "strays: $found cells more than $reach um outside their nets' pins[expr {$move ? ", moved" : ""}]"
  return $found
}
