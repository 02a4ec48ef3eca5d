# Detector macro, functional mode

source /opt/signoff/sdc.tcl

# Every figure below is in ps and fF. A session that reads the register-file
# view first takes its ns and pF, so stop there instead of timing 1000 times off.
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6 || abs([sta::capacitance_sta_ui 1e-15] - 1.0) > 1e-6} {
    error "asd_top.func.sdc: read the standard-cell Liberty first, so that the session's units are ps and fF"
}

# clk_core
if {![info exists ::core_period]} {
    set ::core_period 1040
}
create_clock -name clk_core -period $::core_period [get_ports clk_core]

# Setup uncertainty stays at 3% of the base period when the ECO moves to 1000 ps,
# since the locked limit is 31.2 ps.
set_clock_uncertainty -setup 31.2 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_cfg
set cfg_period 10000
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]

set_clock_uncertainty -setup 300 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# Clock tree slew
# Wire-limited clock pins are barely faster at TT than at SS, so the tree is
# built to the specification's 60 ps at SS to hold every clock pin to 60 ps at TT.
set_max_transition -clock_path 60 [get_clocks {clk_core clk_cfg}]

# Neighbouring pipelines
# Their registers sit at 595 ps of insertion at SS. At TT and FF their edge
# moves with the cells: an eight-stage BUFx12f chain takes 0.72 and 0.55 of
# its SS delay there. Before the tree is built, every edge is ideal.
if {[info exists ::SIGNOFF_ROLE]} {
    set pipe_role $::SIGNOFF_ROLE
} else {
    set pipe_role slow
}
set pipe_arrival [dict get {slow 595 typical 428 fast 329} $pipe_role]
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set pipe_arrival 0
}
create_clock -name clk_pipe -period $::core_period
set_clock_latency $pipe_arrival [get_clocks clk_pipe]
set_clock_uncertainty -setup 31.2 [get_clocks clk_pipe]
set_clock_uncertainty -hold 8 [get_clocks clk_pipe]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The register files inside the ROWs have only a typical view. The top reads
# them only in flat timing, where they take twice the derate.
if {[llength [get_lib_cells -quiet */fakeregfile_128x64]]} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
}

# Hold scan_en low, so that clock gates follow their enables and flops their D input.
set_case_analysis 0 [get_ports scan_en]

# Hold test_mode low, so that each reset goes through its synchroniser.
set_case_analysis 0 [get_ports test_mode]

# Drive and load
# Inputs come from a BUFx4 in the neighbouring pipeline, and every output
# drives about 40 um of wire and one input pin.
set_load 10 [all_outputs]

# write_timing_model counts an input's driver into every arc of the macro's
# views, where the chip's own driver belongs, so the flow sets
# writing_timing_model to 1 for that step.
if {![info exists ::writing_timing_model] || !$::writing_timing_model} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
}

# clk_core: west edge, ingress descriptor in at 45% and flag return out at 50%
set core_outside [at_mean_arrival clk_core]
set ingress [get_ports ig_desc_*]
set_input_delay {*}$core_outside -max [expr {$::core_period * 45 / 100.0}] $ingress
set_input_delay {*}$core_outside -min 0 $ingress
set flag [get_ports fl_*]
set_output_delay {*}$core_outside -max [expr {$::core_period * 50 / 100.0}] $flag
set_output_delay {*}$core_outside -min 0 $flag

# clk_core: east edge, egress descriptor in at 45%
set egress [get_ports eg_desc_*]
set_input_delay {*}$core_outside -max [expr {$::core_period * 45 / 100.0}] $egress
set_input_delay {*}$core_outside -min 0 $egress

# clk_core: north edge, records valid by 40% and ready in at 40%
set_input_delay {*}$core_outside -max [expr {$::core_period * 40 / 100.0}] [get_ports mr_ready]
set_input_delay {*}$core_outside -min 0 [get_ports mr_ready]
set records [get_ports {mr_valid mr_data*}]
set_output_delay {*}$core_outside -max [expr {$::core_period * 60 / 100.0}] $records
set_output_delay {*}$core_outside -min 0 $records

# clk_pipe: the same budgets against the pipelines' own edge
# The hold side needs the corner's own edge, so a session that loads several
# corners at once gets only the setup side.
set_input_delay -clock clk_pipe -add_delay -max [expr {$::core_period * 45 / 100.0}] [get_ports {ig_desc_* eg_desc_*}]
set_output_delay -clock clk_pipe -add_delay -max [expr {$::core_period * 50 / 100.0}] $flag
if {[info exists ::SIGNOFF_ROLE]} {
    set_input_delay -clock clk_pipe -add_delay -min 0 [get_ports {ig_desc_* eg_desc_*}]
    set_output_delay -clock clk_pipe -add_delay -min 0 $flag
}

# clk_cfg: north edge, register port in at 40% and valid by 40%
set cfg_outside [at_mean_arrival clk_cfg]
set request [get_ports {rp_req rp_write rp_addr* rp_wdata*}]
set_input_delay {*}$cfg_outside -max [expr {$cfg_period * 40 / 100.0}] $request
set_input_delay {*}$cfg_outside -min 0 $request
set response [get_ports {rp_ack rp_rdata*}]
set_output_delay {*}$cfg_outside -max [expr {$cfg_period * 60 / 100.0}] $response
set_output_delay {*}$cfg_outside -min 0 $response

# Scan ports
# They carry nothing while scan_en is 0. Give them the tester's share of 30%
# of their chain's clock, so that every endpoint stays timed. Chain 27 is the
# top's clk_cfg chain.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 27} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set scan_delay [expr {$::core_period * 30 / 100.0}]
set_input_delay {*}$core_outside -max $scan_delay [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $scan_delay [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set scan_delay [expr {$cfg_period * 30 / 100.0}]
set_input_delay {*}$cfg_outside -max $scan_delay [get_ports {scan_in[27]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[27]}]
set_output_delay {*}$cfg_outside -max $scan_delay [get_ports {scan_out[27]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[27]}]

# Asynchronous resets
# Each reset port reaches only the two flops of its domain's synchroniser.
# Bound the assertion to one period of that domain.
set_max_delay -ignore_clock_latency $::core_period -from [get_ports rst_core_n]
# Release is resynchronised, so removal needs no check.
set_false_path -hold -from [get_ports rst_core_n]
# The register-port reset is bounded to one clk_cfg period.
set_max_delay -ignore_clock_latency $cfg_period -from [get_ports rst_cfg_n]
# Release is resynchronised, so removal needs no check.
set_false_path -hold -from [get_ports rst_cfg_n]

# Register-port crossing
# The request level and the held address and data go to clk_core through a
# synchroniser, and the acknowledge and the read data come back the same way.
# Bounding every path to one core period makes the held words settle before
# the synchronised level that qualifies them. Hold has no meaning between the
# two clocks, since their phase is free.
set_max_delay -ignore_clock_latency $::core_period -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Held words are read only behind the synchronised request.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Read data and acknowledge to clk_cfg, bounded alike.
set_max_delay -ignore_clock_latency $::core_period -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# Read data is read only behind the synchronised acknowledge.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
