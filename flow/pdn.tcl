# Power grid

source flow/setup.tcl
read_db $::env(IN_DB)

# Join every supply pin to its net
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the level's grid
puts "pdn: grid from $::env(PDN_TCL)"
source $::env(PDN_TCL)
pdngen

# Check both nets
foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "pdn: grid checked"

write_db $::env(OUT_DB)
