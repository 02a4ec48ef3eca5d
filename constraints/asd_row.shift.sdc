# ROW partition, scan shift mode

source /opt/signoff/sdc.tcl

# Every figure below is in ps and fF. A session that reads the register-file
# view first takes its ns and pF, so stop there instead of timing 1000 times off.
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6 || abs([sta::capacitance_sta_ui 1e-15] - 1.0) > 1e-6} {
    error "asd_row.shift.sdc: read the standard-cell Liberty first, so that the session's units are ps and fF"
}

# clk_core from the tester
set shift_period 10000
create_clock -name clk_core -period $shift_period [get_ports clk_core]

# Clock tree slew
# Wire-limited clock pins are barely faster at TT than at SS, so the tree is
# built to the specification's 60 ps at SS to hold every clock pin to 60 ps at TT.
set_max_transition -clock_path 60 [get_clocks clk_core]

set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The register files have only a typical view, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Hold scan_en high, so that every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs -no_clocks]
set_load 10 [all_outputs]

# write_timing_model counts a clock port's driver into every arc of the
# partition's views, so the flow sets writing_timing_model to 1 for that step.
if {![info exists ::writing_timing_model] || !$::writing_timing_model} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [get_ports clk_core]
}

# Tester ports
# The tester drives and strobes every pin with 30% of the period outside.
# Functional ports get the same budget, since their flops shift too.
set outside [at_mean_arrival clk_core]
set tester_delay [expr {$shift_period * 30 / 100.0}]
set inputs [get_ports {scan_in* core_reset test_mode key_* cfg_*}]
set_input_delay {*}$outside -max $tester_delay $inputs
set_input_delay {*}$outside -min 0 $inputs

# Inputs from another level's flops keep the functional hold budget
# Those flops shift too, so their clock to output at FF, over 20 ps, comes
# first, as in functional mode.
set_input_delay {*}$outside -min 20.8 [get_ports {core_reset key_* cfg_*}]
set_output_delay {*}$outside -max $tester_delay [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
