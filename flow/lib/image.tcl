set design $::env(DESIGN)
read_db build/$design/place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]

# LAYOUT PICTURE
# Cells, macros and pins only, 1200 pixels wide. The path is made absolute,
# because the viewer does not write to a relative one.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/*" visible false
set resolution [expr {([lindex $area 2] - [lindex $area 0]) / 1200.0}]
save_image -area $area -resolution $resolution [file normalize build/$design/place.png]
