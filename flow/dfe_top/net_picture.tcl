# Picture of a few nets of the routed top in one window: macros, cells, M2 to M7 and the
# named nets highlighted. PICTURE_DB, PICTURE, PICTURE_NETS (names) and PICTURE_AREA
# (x0 y0 x1 y1 in um) come from the environment.
read_db $::env(PICTURE_DB)
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set group 0
foreach name $::env(PICTURE_NETS) {
  if {[[ord::get_db_block] findNet $name] eq "NULL"} {
    error "net_picture: no net $name"
  }
  gui::highlight_net $name $group
  incr group
}
save_image -area $::env(PICTURE_AREA) -width 1200 $::env(PICTURE)
exit
