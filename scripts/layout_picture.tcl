# Routed layout picture

source flow/settings.tcl

# Read the routed layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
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

# Mark the cells of a change and their nets
# The other wiring is hidden there, so that the marks show at the picture's scale.
if {[info exists ::env(PICTURE_MARK)]} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible true
  set block [ord::get_db_block]
  set file [open $::env(PICTURE_MARK)]
  gets $file
  set marked 0
  set x_sum 0.0
  set y_sum 0.0
  while {[gets $file line] >= 0} {
    lassign [split $line "\t"] name master x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "marked cell $name is not in the layout"
    }
    gui::highlight_inst $name 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
        gui::highlight_net [$net getName] 1
      }
    }
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
    incr marked
  }
  close $file
  if {$marked == 0} {
    error "no cell to mark in $::env(PICTURE_MARK)"
  }
  gui::add_label [expr {$x_sum / $marked + 6}] [expr {$y_sum / $marked}] "ECO cells ($marked)"
  puts "marked $marked cells"
}

# Mark the spare clusters
# The wiring is hidden, so that the clusters show at the picture's scale.
if {[info exists ::env(PICTURE_SPARES)]} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible true
  set clusters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> number]} {
      gui::highlight_inst [$inst getName] 1
      lappend clusters $number
    }
  }
  if {[llength $clusters] == 0} {
    error "no spare cluster in the layout"
  }
  puts "marked [llength [lsort -unique $clusters]] spare clusters"
}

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
