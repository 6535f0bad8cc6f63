# Routed layout picture

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Show the wires and macros, without fill and cell outlines
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Scale bar" visible true
# A level may hide its supply mesh, which covers the signal wires
if {[info exists ::env(PICTURE_HIDE_SUPPLY)] && $::env(PICTURE_HIDE_SUPPLY)} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}

# Save the whole die; save_image needs the area given in this session
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] \
  -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
utl::info FLW 191 "Wrote $::env(PICTURE_FILE)."
