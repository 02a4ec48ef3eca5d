# Layout pictures

source flow/setup.tcl
read_db $::env(IN_DB)
set block [ord::get_db_block]

# Read the slow cells, so that registers and clock cells are told apart
suppress_message STA 1212
foreach lib $::env(SS_LIBS) {
  read_liberty $lib
}

# Frame the die
set die [$block getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set resolution $::env(PICTURE_RESOLUTION)

# Hide the supply straps, the fill, and the macros' pins and names
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# Draw the routing translucent
# Colours are #RRGGBBAA. M1 lies inside the cells and is left out, so that
# the cells and the marked cells show through the wires.
gui::set_display_controls "Layers/M1" visible false
foreach {layer colour} {
  M2 #4080ffa0 M3 #e04040a0 M4 #40c040a0 M5 #e0a020a0
  M6 #20c0e0a0 M7 #e060e0a0 M8 #c0c0c0a0 M9 #ffffffa0
} {
  gui::set_display_controls "Layers/$layer" color $colour
}

# Mark the cells fenced into the south region
# The region itself is shaded by the GUI.
foreach prefix $::env(PICTURE_MARK_CELLS) {
  puts "picture: [select -type Inst -name "$prefix.*" -highlight 1] cells of $prefix"
}
gui::clear_selections

# Name the partitions
set labels [list]
set fe ""
set rows [list]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    asd_fe {set fe $box}
    asd_row {lappend rows $box}
    default {continue}
  }
  lappend labels [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] center
}

# Find the top's logic regions
# Each region is the gap between the two ROWs on one side of FE.
if {$fe ne ""} {
  foreach side {north south} {
    set x0 [$die xMax]
    set x1 [$die xMin]
    foreach row $rows {
      if {($side eq "north") == ([$row yMin] > [$fe yMax])} {
        set x0 [expr {min($x0, [$row xMax])}]
        set x1 [expr {max($x1, [$row xMin])}]
        set y [expr {([$row yMin] + [$row yMax]) / 2}]
      }
    }
    lappend labels "$side logic" [expr {($x0 + $x1) / 2}] $y center
  }
}

# Name the placement regions at their north-west corners
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend labels "[$region getName] region" [expr {[$box xMin] + 1000}] [expr {[$box yMax] - 500}] "top left"
  }
}

# Write the labels in text of about 2.8 um
# Label sizes are in pixels, so each picture gets its own.
proc add_labels {labels microns_per_pixel} {
  gui::clear_labels
  set pixels [expr {max(12, int(2.8 / $microns_per_pixel))}]
  foreach {text x y anchor} $labels {
    set position [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    add_label -position $position -anchor $anchor -color white -size $pixels $text
  }
}

# Save a picture, failing when the file is not written
# save_image only warns when it cannot write.
proc save_picture {path args} {
  file delete $path
  save_image {*}$args $path
  if {![file exists $path]} {
    error "picture: $path was not written"
  }
  puts "picture: $path"
}

# Save a picture and its crops along the die's length
# A long level is also saved in PICTURE_CROPS pieces, each with 2 um of its
# neighbours, at the finer PICTURE_CROP_RESOLUTION: PATH_1.png and on.
proc save_with_crops {path labels area resolution} {
  add_labels $labels $resolution
  save_picture $path -area $area -resolution $resolution
  set crops $::env(PICTURE_CROPS)
  if {$crops eq "" || $crops < 2} {
    return
  }
  lassign $area x0 y0 x1 y1
  set step [expr {($x1 - $x0) / $crops}]
  set crop_resolution $::env(PICTURE_CROP_RESOLUTION)
  add_labels $labels $crop_resolution
  for {set i 0} {$i < $crops} {incr i} {
    set left [expr {max($x0, $x0 + $i * $step - 2.0)}]
    set right [expr {min($x1, $x0 + ($i + 1) * $step + 2.0)}]
    save_picture "[file rootname $path]_[expr {$i + 1}].png" -area [list $left $y0 $right $y1] -resolution $crop_resolution
  }
}

# Save the placed and routed cells
save_with_crops $::env(OUT_PNG) $labels $area $resolution

# Save the README picture
if {$::env(SMALL_PNG) ne ""} {
  set width $::env(PICTURE_SMALL_WIDTH)
  add_labels $labels [expr {([lindex $area 2] - [lindex $area 0]) / $width}]
  save_picture $::env(SMALL_PNG) -area $area -width $width
}

# Show the clock nets, clock cells, registers and macros alone
if {$::env(CLOCK_PNG) ne ""} {
  gui::clear_highlights -1
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
  gui::set_display_controls "Instances/StdCells/Sequential" visible true
  gui::set_display_controls "Instances/Macro" visible true

  # Fill the cells that drive a clock net, so that they stand out from the registers
  set drivers 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        gui::highlight_inst [[$iterm getInst] getName] 4
        incr drivers
      }
    }
  }
  puts "picture: $drivers clock drivers"
  save_with_crops $::env(CLOCK_PNG) $labels $area $resolution
}
