# Detailed placement

source flow/setup.tcl
read_db $::env(IN_DB)

# Legalize and check
# Repair buffers on top-level wires may land over a partition, so they are allowed to move up to about 100 um.
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose
global_connect
puts "detail_place: placement is legal"

write_db $::env(OUT_DB)
