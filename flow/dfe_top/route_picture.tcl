# Layout picture of the routed top: cells, macros, M6 and M7 routing and the clock tree
read_db $::env(PICTURE_DB)
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
foreach layer {M6 M7} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Misc/Scale bar" visible true

# clock nets in a colour of their own
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    gui::highlight_net [$net getName] 1
  }
}

# The offscreen window has no size yet, so the area is given.
save_image -area $area -width 1600 $::env(PICTURE)
exit
