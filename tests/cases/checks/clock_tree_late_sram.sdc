# ROW with its register file clocks late

source constraints/asd_row.func.sdc

# Slow the cells that drive the register file clock pins fourfold
foreach pin [get_pins {*/rclk */wclk}] {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set_timing_derate -early -cell_delay 4.0 [get_cells -of_objects $driver]
    set_timing_derate -late -cell_delay 4.0 [get_cells -of_objects $driver]
}
