# Macro, supply and placement checks

source flow/settings.tcl

set failures 0
proc judge {name count detail} {
  if {$count == 0} {
    puts [format "PASS %-22s %s" $name $detail]
  } else {
    puts [format "FAIL %-22s %d: %s" $name $count $detail]
    incr ::failures
  }
}

# Read the placed layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set units [$block getDefUnits]

# Check that the macros are legal
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set macros {}
set bad_macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    puts "  $name is not fixed"
    incr bad_macros
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] \
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "  $name lies outside the die"
    incr bad_macros
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    puts "  $name is off the manufacturing grid"
    incr bad_macros
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "  $name overlaps [$other getName]"
      incr bad_macros
    }
  }
  lappend macros $inst
}
if {[llength $macros] == 0} {
  puts "  no macro found"
  incr bad_macros
}
judge "macro placement" $bad_macros "[llength $macros] macros inside the die, on grid, apart"

# Check the supply connections
set unsupplied 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      if {$unsupplied < 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
      incr unsupplied
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    puts "  $name has no supply pin"
    incr unsupplied
    continue
  }
  set grid_option [expr {$::env(PLACED_STAGE) eq "detail" ? {} : {-floorplanning}}]
  utl::teeStringBegin
  set grid_error [catch {check_power_grid -net $name {*}$grid_option} grid_message]
  set grid_log [utl::teeStringEnd]
  if {$grid_error || ![regexp {PSM-0040} $grid_log]} {
    puts "  $name grid check failed: $grid_message"
    incr unsupplied
  }
}
judge "supply connections" $unsupplied "every supply pin on VDD or VSS, both grids connected and pinned"

# Check legal placement once cells are detail-placed
if {$::env(PLACED_STAGE) eq "detail"} {
  set placement_error [catch {check_placement -verbose} placement_message]
  if {$placement_error} {
    puts "  $placement_message"
  }
  judge "cell placement" $placement_error "no cell overlaps another or lies off its row"
}

if {$failures > 0} {
  puts "layout checks FAIL ($failures)"
  exit 1
}
puts "layout checks PASS"
