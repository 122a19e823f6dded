# Routed layout picture

source flow/settings.tcl

# Read the routed layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

# Show signal wiring and macros, and hide fill and the top straps
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Layers/V8" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Save the die as an image
set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]
set area {}
foreach edge [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  lappend area [expr {double($edge) / $units}]
}
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
puts "picture written to $::env(PICTURE_PNG)"
