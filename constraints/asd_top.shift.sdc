# Detector macro, scan shift mode

source /opt/signoff/sdc.tcl

# Every figure below is in ps and fF. A session that reads the register-file
# view first takes its ns and pF, so stop there instead of timing 1000 times off.
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6 || abs([sta::capacitance_sta_ui 1e-15] - 1.0) > 1e-6} {
    error "asd_top.shift.sdc: read the standard-cell Liberty first, so that the session's units are ps and fF"
}

# clk_core and clk_cfg from the tester
set shift_period 10000
create_clock -name clk_core -period $shift_period [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
create_clock -name clk_cfg -period $shift_period [get_ports clk_cfg]

# Clock tree slew
# Wire-limited clock pins are barely faster at TT than at SS, so the tree is
# built to the specification's 60 ps at SS to hold every clock pin to 60 ps at TT.
set_max_transition -clock_path 60 [get_clocks {clk_core clk_cfg}]

set_clock_uncertainty -setup 300 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The register files inside the ROWs have only a typical view. The top reads
# them only in flat timing, where they take twice the derate.
if {[llength [get_lib_cells -quiet */fakeregfile_128x64]]} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
}

# Hold scan_en high, so that every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Hold test_mode high, so that each reset bypasses its synchroniser.
set_case_analysis 1 [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 10 [all_outputs]

# Tester ports
# The tester drives and strobes every pin with 30% of the period outside.
# Functional ports get the same budget, since their flops shift too.
set tester_delay [expr {$shift_period * 30 / 100.0}]

# clk_core: scan chains 0 to 26 and the functional ports of that domain
set core_outside [at_mean_arrival clk_core]
set core_inputs [get_ports {ig_desc_* eg_desc_* mr_ready}]
set core_outputs [get_ports {fl_* mr_valid mr_data*}]
for {set chain 0} {$chain < 27} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max $tester_delay $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $tester_delay $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# clk_cfg: scan chain 27 and the register port
set cfg_outside [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports {scan_in[27] rp_req rp_write rp_addr* rp_wdata*}]
set cfg_outputs [get_ports {scan_out[27] rp_ack rp_rdata*}]
set_input_delay {*}$cfg_outside -max $tester_delay $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max $tester_delay $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Resets
# With test_mode high each reset port drives its domain's registers directly.
# The tester holds it steady while shifting, so bound it to one shift period.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports rst_core_n]
# The tester never moves the reset near a shift edge, so hold needs no check.
set_false_path -hold -from [get_ports rst_core_n]
# The clk_cfg reset is bounded to one shift period too.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports rst_cfg_n]
# The tester never moves the reset near a shift edge, so hold needs no check.
set_false_path -hold -from [get_ports rst_cfg_n]

# Register-port crossing
# No chain crosses between the clocks, but the functional crossing paths
# stay in the netlist. Bound them to one shift period and drop hold, since
# the two trees are not balanced against each other.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Hold is meaningless between the unbalanced clk_cfg and clk_core trees.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# The way back to clk_cfg is bounded alike.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# Hold is meaningless between the unbalanced clk_core and clk_cfg trees.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
