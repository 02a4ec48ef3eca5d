# Run 31 probe: ROW's SRAM clock lead against the edge at its clock pin
# From the project's root, with build/asd_row/final.v and final.spef:
#   sta -no_init -exit runs/31_lead_edge.tcl
# Prints the lead (registers' mean less the SRAM pins' mean, midway between
# early and late at SS, as checks/clock_tree.py takes it) behind each driving
# cell at clk_core.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
  }
  read_liberty [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib] 0]
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_verilog build/asd_row/final.v
link_design asd_row
read_spef build/asd_row/final.spef
set ::clock_tree_built 1
read_sdc constraints/asd_row.func.sdc
set_propagated_clock [all_clocks]

set srams {}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
  foreach name {rclk wclk} {
    lappend srams [get_pins -of_objects $cell -filter "lib_pin_name == $name"]
  }
}
foreach pin $srams {
  set is_sram([get_full_name $pin]) 1
}
set registers {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  if {![info exists is_sram([get_full_name $pin])]} {
    lappend registers $pin
  }
}
proc mid {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
  return [expr {$total / [llength $pins]}]
}
set first [lindex [get_pins -of_objects [get_nets clk_core]] 0]
foreach cell {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx24_ASAP7_75t_L} {
  set_driving_cell -lib_cell $cell [get_ports clk_core]
  puts [format "lead_edge: %-18s edge %5.1f ps at %s, registers %.2f ps, lead %.2f ps" $cell \
    [get_property $first slew_max_rise] [get_full_name $first] [mid $registers] [expr {[mid $registers] - [mid $srams]}]]
}
