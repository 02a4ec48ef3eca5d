# Virtual-clock port paths

source flow/setup.tcl

# Load one corner only
# With several corners loaded, a clock's latency can mix them.
suppress_message STA 1212
suppress_message STA 1111
set corner $::env(CORNER)
foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS_${corner})] {
  read_liberty $lib
}
read_db $::env(IN_DB)
read_spef $::env(IN_SPEF)
set ::clock_tree_built 1

# Take the corner's own edge of the pipelines, as sign-off does
set ::SIGNOFF_ROLE [dict get {SS slow TT typical FF fast} $corner]
read_constraints $::env(SDC_FUNC)
set_propagated_clock [get_clocks {clk_core clk_cfg}]

# Report the worst path of each bus against the pipelines' edge
set side [expr {$corner eq "SS" ? "max" : "min"}]
set report [open $::env(REPORT) w]
foreach {direction ports} {from ig_* from eg_* to fl_*} {
  if {$direction eq "from"} {
    set ends [list -from [get_clocks clk_pipe] -through [get_ports $ports]]
  } else {
    set ends [list -through [get_ports $ports] -to [get_clocks clk_pipe]]
  }
  if {[llength [find_timing_paths -path_delay $side {*}$ends]] == 0} {
    error "port_paths: no $side path $direction $ports against clk_pipe at $corner"
  }
  utl::teeStringBegin
  report_checks -path_delay $side {*}$ends -format full_clock_expanded -digits 1
  puts $report "# $side path $direction $ports against clk_pipe at $corner"
  puts $report [utl::teeStringEnd]
}
close $report
puts "port_paths: wrote $::env(REPORT)"
