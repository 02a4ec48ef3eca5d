# Top power grid

# Rails and straps
# M7 straps cross the partitions and reach their M6 pins, and M8 and M9 carry power only.
# At 10.8 um of M7 and 21.6 um of M8 the partitions saw 7.9% of drop (run 10), so both pitches are halved.
# The M9 straps are the supply pins of the macro.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partition supply pins
# pdngen's default M6 to M7 via arrays break the via spacing, so the cut pitch is set.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {asd_row asd_fe} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
