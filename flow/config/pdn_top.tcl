# Top power grid

# Rails and straps
# M8 and M9 carry power only, so they are dense, with VDD and VSS 1 um apart as the deck
# wants beside wide metal. The M9 straps are the supply pins of the macro.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The core's M7 pairs are set so that one VSS and VDD pair runs the whole height of each
# 4.2 um strip between the die's west and east edges and the partitions' halos, where the
# rows hold the port buffers of the descriptor and flag pins. At offset 2.0 the east strip's
# VSS strap ran inside the partitions' halos, and pdngen set it aside in pieces.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.768
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partition straps
# Sign-off draws a partition's whole current at the middle of each of its supply pins, and in
# run 11 the M6 pin between there and the nearest M7 strap took 10 mV of the top's 14 mV. So the
# M7 straps over a partition are laid from its own origin, with a VSS and VDD pair straddling that
# middle. The 0.078 um cut pitch puts 28 cuts in each M6 to M7 crossing and keeps the deck's
# 45 nm via spacing.
proc add_partition_grid {name cell} {
  set pitch 5.4
  set width 0.544
  set spacing 0.096
  set master [[ord::get_db] findMaster $cell]
  set pins [[$master findMTerm VDD] getBBox]
  set middle [expr {([$pins xMin] + [$pins xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set offset [expr {fmod($middle - ($width + $spacing) / 2, $pitch)}]
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells $cell -halo {0.5 0.5 0.5 0.5}
  add_pdn_stripe -grid $name -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset -starts_with GROUND
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid $name -layers {M7 M8}
}
add_partition_grid rows asd_row
add_partition_grid spine asd_fe
