# FE partition, functional mode

source /opt/signoff/sdc.tcl

# Every figure below is in ps and fF. Stop if the session was opened with
# another library's units.
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6 || abs([sta::capacitance_sta_ui 1e-15] - 1.0) > 1e-6} {
    error "asd_fe.func.sdc: read the standard-cell Liberty first, so that the session's units are ps and fF"
}

# clk_core
if {![info exists ::core_period]} {
    set ::core_period 1040
}
create_clock -name clk_core -period $::core_period [get_ports clk_core]

# Clock tree slew
# Wire-limited clock pins are barely faster at TT than at SS, so the tree is
# built to the specification's 60 ps at SS to hold every clock pin to 60 ps at TT.
set_max_transition -clock_path 60 [get_clocks clk_core]

# Setup uncertainty stays at 3% of the base period when the ECO moves to 1000 ps,
# since the locked limit is 31.2 ps.
set_clock_uncertainty -setup 31.2 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Hold scan_en low, so that clock gates follow their enables and flops their D input.
set_case_analysis 0 [get_ports scan_en]

# Drive and load
# Inputs come from a BUFx4 in the neighbouring partition or the top. A key
# output reaches a ROW on each side of FE, so every output is given about
# 40 um of top-level wire and two input pins.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs -no_clocks]
set_load 10 [all_outputs]

# write_timing_model counts a clock port's driver into every arc of the
# partition's views, so the flow sets writing_timing_model to 1 for that step.
if {![info exists ::writing_timing_model] || !$::writing_timing_model} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [get_ports clk_core]
}

# Partition ports
# The launching partition has 35% of the period from its mean clock arrival
# to its pin and the top's wire has 30%, so an input arrives at 65%. An
# output leaves the same 65% to the wire and the capturing partition.
set outside [at_mean_arrival clk_core]
set partition_delay [expr {$::core_period * 65 / 100.0}]

# Every crossing between levels starts at a register, whose clock-to-output
# at FF is over 20 ps. A level's outputs therefore change no earlier than 2%
# of the period after its mean arrival, and its inputs take that as their
# earliest arrival. The test mode input comes from the macro pin and keeps 0.
set partition_hold [expr {$::core_period * 2 / 100.0}]

# Estimates from the ROWs, epoch, warming, configuration, reset and test inputs from the top
set inputs [get_ports {est* epoch* row_warming* cfg_write cfg_addr* cfg_wdata* core_reset test_mode}]
set_input_delay {*}$outside -max $partition_delay $inputs
set_input_delay {*}$outside -min $partition_hold [get_ports {est* epoch* row_warming* cfg_write cfg_addr* cfg_wdata* core_reset}]
set_input_delay {*}$outside -min 0 [get_ports test_mode]

# Keys to the ROWs, events, records and read data to the top
# A key bit leaves one FE register for pins of all four ROWs, 170 um apart,
# and crosses only the 8 um channel to a ROW register. Its crossing gives FE
# 55%, the wire 5% and the ROW 40%.
set outputs [get_ports {key* ev_* rec_* rules_armed cfg_rdata*}]
set_output_delay {*}$outside -max $partition_delay [get_ports {ev_* rec_* rules_armed cfg_rdata*}]
set_output_delay {*}$outside -max [expr {$::core_period * 45 / 100.0}] [get_ports key*]
set_output_delay {*}$outside -min [expr {-$partition_hold}] $outputs

# Macro ports
# The descriptors and the flag return run straight between FE and the
# macro's west and east pins. They keep the macro's budgets (in at 45%, out
# at 50%) plus 5% for the top's wire from the die edge and the skew
# between partitions.
set_input_delay {*}$outside -max [expr {$::core_period * 50 / 100.0}] [get_ports {ig_desc_* eg_desc_*}]
set_input_delay {*}$outside -min 0 [get_ports {ig_desc_* eg_desc_*}]
set_output_delay {*}$outside -max [expr {$::core_period * 55 / 100.0}] [get_ports fl_*]

# The ingress pipeline captures the flag at up to 595 ps of insertion, about
# 55 ps after the planned 540 ps of FE's registers at SS. Hold fl_* for 60 ps
# past FE's mean arrival, so that a flag from an early register can't race it.
set_output_delay {*}$outside -min -60 [get_ports fl_*]

# Scan ports
# They carry nothing while scan_en is 0. Give them the tester's share of 30%,
# so that every endpoint stays timed.
set scan_delay [expr {$::core_period * 30 / 100.0}]
set_input_delay {*}$outside -max $scan_delay [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
