# Picture of run 30: one statistics counter's clock net where it crosses FE
# Not part of the flow. Run as IN_DB=build/asd_top/5_3_fill.odb OUT_PNG=FILE NET=NAME
# openroad -gui -exit -no_init -no_splash runs/30_crossing_picture.tcl, from the project's root.

read_db $::env(IN_DB)
set block [ord::get_db_block]

# Hide the supply straps, the fill and the macros' pins
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Layers/M1" visible false

# Dim every layer, then show the net bright
foreach layer {M2 M3 M4 M5 M6 M7} {
  gui::set_display_controls "Layers/$layer" color #80808040
}
set net ""
foreach candidate [$block getNets] {
  if {[$candidate getName] eq $::env(NET)} {
    set net $candidate
  }
}
if {$net eq ""} {
  error "picture: no net $::env(NET)"
}
gui::highlight_net [$net getName] 0
foreach iterm [$net getITerms] {
  gui::highlight_inst [[$iterm getInst] getName] 1
}

# Frame FE's middle, from the channel below it to the one above it
save_image -area {150 40 240 150} -resolution 0.08 $::env(OUT_PNG)
