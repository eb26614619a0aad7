source [file dirname [file normalize [info script]]]/setup.tcl
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
set die [[ord::get_db_block] getDieArea]
save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}] \
  -resolution 1.5 $::env(PICTURE_PNG)
if {[info exists ::env(PICTURE_AREA)]} {
  save_image -area $::env(PICTURE_AREA) -resolution 0.1 $::env(PICTURE_PNG_ZOOM)
}
