# Top global placement

source flow/setup.tcl
read_db $::env(IN_DB)
read_timing_views
read_constraints $::env(SDC_FUNC)
set_wire_parasitics
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# Find the south half
# The region spans the core below FE: the south logic region and the channel
# between FE and the two partitions below it. The logic region alone is too
# small for the group at the placement density.
set fe ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "asd_fe"} {
    set fe [$inst getBBox]
  }
}
if {$fe eq ""} {
  error "global_place_top: no FE instance"
}
set halo [expr {int($::env(MACRO_HALO_Y) * 1000)}]
set core [$block getCoreArea]
set x0 [$core xMin]
set x1 [$core xMax]
set y0 [$core yMin]
set y1 [expr {[$fe yMin] - $halo}]
puts [format "global_place: south region %.2f %.2f %.2f %.2f um" [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]]

# Seed the group with the named registers and gates
set prefixes $::env(PLACE_SOUTH_CELLS)
set group_of [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  set owner ""
  if {[regexp {^([A-Za-z_0-9]+)\.} $name -> module]} {
    set owner [expr {$module in $prefixes ? "south" : "other"}]
  }
  dict set group_of $inst $owner
}

# Give unnamed logic to the side most of its neighbours belong to
# Synthesis names only registers and wrapper cells by module, so the gates
# between a counter's registers are found through the nets they share.
for {set pass 0} {$pass < 4} {incr pass} {
  set changed 0
  dict for {inst owner} $group_of {
    if {$owner ne ""} {
      continue
    }
    set south 0
    set other 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 24} {
        continue
      }
      foreach neighbour [$net getITerms] {
        set peer [$neighbour getInst]
        if {$peer eq $inst || ![dict exists $group_of $peer]} {
          continue
        }
        switch -- [dict get $group_of $peer] {
          south {incr south}
          other {incr other}
        }
      }
    }
    if {$south > $other} {
      dict set group_of $inst south
      incr changed
    } elseif {$other > $south} {
      dict set group_of $inst other
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
}

# Fence the group into the region
set region [odb::dbRegion_create $block south]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region south]
set members 0
dict for {inst owner} $group_of {
  if {$owner eq "south"} {
    $group addInst $inst
    incr members
  }
}
puts "global_place: $members of [dict size $group_of] top cells in the south region after [expr {$pass + 1}] passes"

# Place for timing
set place_options [list -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
if {$::env(PLACE_TIMING_DRIVEN)} {
  lappend place_options -timing_driven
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
