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

# Mark the spare cells that a change took, and the nets that it rewired
# The other wiring is hidden, as for the cells of a change. The rewired nets
# are the change's own (eco_*) and those that its list of taken pins names.
if {[info exists ::env(PICTURE_TAKEN)]} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible true
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set cells [dict create]
  set nets [dict create]
  set file [open $::env(PICTURE_TAKEN)]
  while {[gets $file line] >= 0} {
    if {[string match #* $line] || [string match "role\t*" $line] || [string trim $line] eq ""} {
      continue
    }
    lassign [split $line \t] role cell master pin net
    if {[$block findInst $cell] eq "NULL" || [$block findNet $net] eq "NULL"} {
      error "taken cell $cell or its net $net is not in the layout"
    }
    dict set cells $cell 1
    dict set nets $net 1
  }
  close $file
  foreach net [$block getNets] {
    if {[string match eco_* [$net getName]]} {
      dict set nets [$net getName] 1
    }
  }
  if {[dict size $cells] == 0} {
    error "no taken cell in $::env(PICTURE_TAKEN)"
  }
  foreach net [dict keys $nets] {
    gui::highlight_net $net 1
  }

  # Mark the taken cells, number their clusters, and explain the colours over the bank row
  set places [dict create]
  foreach cell [dict keys $cells] {
    gui::highlight_inst $cell 0
    set box [[$block findInst $cell] getBBox]
    if {![regexp {^spare_(\d+)_} $cell -> cluster]} {
      error "taken cell $cell is not a spare cell"
    }
    dict lappend places $cluster [expr {double([$box xMin] + [$box xMax]) / 2 / $units}] [expr {double([$box yMax]) / $units}]
  }
  dict for {cluster place} $places {
    set xs [lmap {x y} $place {set x}]
    set ys [lmap {x y} $place {set y}]
    gui::add_label [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {[tcl::mathfunc::max {*}$ys] + 0.5}] $cluster "bottom center" white 28
  }
  set die [$block getDieArea]
  set left [expr {([$die xMin] + 0.015 * [$die dx]) / $units}]
  set top [expr {([$die yMin] + 0.43 * [$die dy]) / $units}]
  gui::add_label $left $top "[dict size $cells] spare cells taken (green)" "top left" white 32
  gui::add_label $left [expr {$top - 0.065 * [$die dy] / $units}] "[dict size $nets] nets rewired (yellow)" "top left" white 32
  gui::set_display_controls "Misc/Labels" visible true
  puts "marked [dict size $cells] taken spare cells in [dict size $places] clusters and [dict size $nets] nets"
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

# Mark the SRAM clock gates and the nets that they drive
# The other wiring is hidden, so that the gates show at the picture's scale.
if {[info exists ::env(PICTURE_GATES)]} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible true
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set gates 0
  set places [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(PICTURE_GATES)} {
      continue
    }
    gui::highlight_inst [$inst getName] 0
    gui::highlight_net [[[$inst findITerm GCLK] getNet] getName] 1
    set box [$inst getBBox]
    set x [expr {round(double([$box xMin] + [$box xMax]) / 2 / $units)}]
    set y [expr {round(double([$box yMin] + [$box yMax]) / 2 / $units)}]
    dict lappend places "$x $y" [string map {bank b hist_ h} \
      [regsub {^u_[a-z]+\.u_([a-z0-9_]+)\.u_clock_gate$} [$inst getName] {\1}]]
    incr gates
  }

  # Label gates that stand together once, above them in the south half and
  # below them in the north half
  set middle [expr {double([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2 / $units}]
  dict for {place names} $places {
    lassign $place x y
    if {$y < $middle} {
      gui::add_label $x [expr {$y + 1.0}] [join [lsort $names] " "] "bottom center" white 22
    } else {
      gui::add_label $x [expr {$y - 1.0}] [join [lsort $names] " "] "top center" white 22
    }
  }
  if {$gates == 0} {
    error "no $::env(PICTURE_GATES) gate in the layout"
  }
  set die [$block getDieArea]
  gui::add_label [expr {([$die xMin] + 0.40 * [$die dx]) / $units}] [expr {([$die yMin] + 0.5 * [$die dy]) / $units}] \
    "$gates SRAM clock gates, their nets in yellow" "top left" white 28
  gui::set_display_controls "Misc/Labels" visible true
  puts "marked $gates SRAM clock gates"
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
