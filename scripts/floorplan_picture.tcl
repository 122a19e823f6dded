# Placed floorplan picture

source flow/settings.tcl

# Read the placed layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show cells, macros and pins, and hide wiring
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Layers/V8" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Labels" visible true

# Colour the units and label each at its median cell
set groups {
  "replay" {u_replay.* u_ingress.*}
  "interval" {u_interval.* u_pattern.*}
  "clock model" {u_clock_model.*}
  "least squares" {u_lsq.*}
  "statistics" {u_stats.*}
  "results" {u_egress.*}
  "ring node" {u_ring_node.*}
}
set block [ord::get_db_block]
set units [$block getDefUnits]
set group 0
foreach {label patterns} $groups {
  set xs {}
  set ys {}
  foreach pattern $patterns {
    select -type Inst -name $pattern -highlight $group
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
  }
  set middle [expr {[llength $xs] / 2}]
  if {[llength $xs] > 0} {
    set x [lindex [lsort -integer $xs] $middle]
    set y [lindex [lsort -integer $ys] $middle]
    add_label -position [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -anchor center -color white -size 24 $label
  }
  incr group
}

# Save the die as an image
set die [$block getDieArea]
set area {}
foreach edge [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  lappend area [expr {double($edge) / $units}]
}
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
puts "picture written to $::env(PICTURE_PNG)"
