# Hand-off view read-back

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

proc note {text} {
  if {$::notes < 10} {
    puts "  $text"
  }
  incr ::notes
}

set view_dir $::env(VIEW_DIR)
set top $top_module
puts "views: reading $view_dir"

# Check the manifest against the folder
set notes 0
set manifest $view_dir/MANIFEST.tsv
set file [open $manifest]
set lines [split [string trim [read $file]] "\n"]
close $file
set listed {}
set commits {}
foreach line $lines {
  if {[string match "#*" $line] || [string match "file\t*" $line]} {
    continue
  }
  lassign [split $line "\t"] name commit digest
  lappend listed $name
  lappend commits $commit
  if {![regexp {^[0-9a-f]{40}(-dirty)?$} $commit]} {
    note "$name has no commit: '$commit'"
  }
  if {![file exists $view_dir/$name]} {
    note "$name is listed but missing"
    continue
  }
  set actual [lindex [exec sha256sum $view_dir/$name] 0]
  if {$actual ne $digest} {
    note "$name has sha256 $actual, the manifest says $digest"
  }
}
foreach path [glob -nocomplain -directory $view_dir *] {
  set name [file tail $path]
  if {$name ne "MANIFEST.tsv" && $name ni $listed} {
    note "$name is not in the manifest"
  }
}
set expected_files [list $top.gds $top.lef ${top}_SS.lib ${top}_FF.lib $top.v $top.spef \
  ${top}_func_SS.sdc ${top}_func_FF.sdc ${top}_shift_SS.sdc ${top}_shift_FF.sdc \
  slice_place.tcl slice_slots.tcl [file tail $slice_list] slice_slots.tsv]
foreach name $expected_files {
  if {$name ni $listed} {
    note "$name is not among the views"
  }
}
judge "manifest" $notes "[llength $listed] files at commit [lsort -unique $commits]"

# Read the LEF abstract with the kit's technology and cells
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
read_lef $view_dir/$top.lef
set db [ord::get_db]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set master [$db findMaster $top]
if {$master eq "NULL"} {
  puts "FAIL $top.lef holds no macro $top"
  exit 1
}
proc um {dbu} {
  return [expr {double($dbu) / $::units}]
}

# Read both Liberty models
foreach corner {SS FF} {
  read_liberty $view_dir/${top}_$corner.lib
}

# Read the netlist with its SPEF
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $view_dir/$top.v
link_design $top
set block [ord::get_db_block]
read_spef $view_dir/$top.spef
puts "views: read $top.lef, ${top}_SS.lib, ${top}_FF.lib, $top.v and $top.spef"

# Collect the netlist's ports and the LEF's pins
set ports [dict create]
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
}
set pins [dict create]
set supplies [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies [$mterm getName] $mterm
  } else {
    dict set pins [$mterm getName] $mterm
  }
}

# Check that the LEF pins are the netlist's ports
set notes 0
dict for {name direction} $ports {
  if {![dict exists $pins $name]} {
    note "port $name has no LEF pin"
  } elseif {[string tolower [[dict get $pins $name] getIoType]] ne $direction} {
    note "LEF pin $name is [[dict get $pins $name] getIoType], the port is $direction"
  }
}
dict for {name mterm} $pins {
  if {![dict exists $ports $name]} {
    note "LEF pin $name is no port of the netlist"
  }
}
judge "LEF pins" $notes "[dict size $pins] signal pins against [dict size $ports] netlist ports"

# Check that each model has the netlist's ports, bit by bit
foreach corner {SS FF} {
  set notes 0
  set cell [get_lib_cells -quiet ${top}_$corner/$top]
  if {$cell eq ""} {
    judge "$corner model pins" 1 "${top}_$corner.lib holds no cell $top"
    continue
  }
  set model_pins [dict create]
  foreach pin [get_lib_pins ${top}_$corner/$top/*] {
    dict set model_pins [get_name $pin] [get_property $pin direction]
  }
  set bits 0
  dict for {name direction} $ports {
    if {![dict exists $model_pins $name]} {
      note "port $name is not in the $corner model"
    } elseif {[dict get $model_pins $name] ne $direction} {
      note "$corner model pin $name is [dict get $model_pins $name], the port is $direction"
    } else {
      incr bits
    }
  }
  dict for {name direction} $model_pins {
    if {![dict exists $ports $name] && [llength [dict keys $model_pins "$name\\\[*"]] == 0} {
      note "$corner model pin $name is no port of the netlist"
    }
  }
  judge "$corner model pins" $notes "$bits of [dict size $ports] ports in cell $top"
}

# Work out the pin regions as the floorplan gives them
# The netlist's edge banks give the channel count and so the bank rows, two
# channels to a row. A part whose outline is not fixed yet takes its core from
# the die.
set die_ux [um [$master getWidth]]
set die_uy [um [$master getHeight]]
if {[info exists frozen_core]} {
  lassign $frozen_core core_width core_height
} else {
  set core_width [expr {$die_ux - 2 * $core_margin}]
  set core_height [expr {$die_uy - 2 * $core_margin}]
}
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set banks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  if {[regexp {u_replay\.(?:\S+\.)?u_bank\d+\.} [$inst getName]]} {
    incr banks
    set bank_master [$inst getMaster]
  } elseif {[regexp {u_stats\.(?:\S+\.)?u_hist_[ab]\.} [$inst getName]]} {
    set hist_master [$inst getMaster]
  }
}
if {$banks == 0 || ![info exists hist_master]} {
  puts "FAIL $top.v holds no edge bank or no histogram SRAM"
  exit 1
}
set bank_rows [expr {($banks / 2 + 1) / 2}]
set pair_columns [expr {min($banks / 2, 2)}]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set hist_width [um [$hist_master getWidth]]
set hist_height [um [$hist_master getHeight]]
set pin_pitch [um [[$tech findLayer $pin_hor_layer] getPitch]]
set north_y [expr {floor(($core_uy - $bank_height) / $pin_pitch) * $pin_pitch}]
set channel_ly [expr {$core_ly + $bank_height + $macro_halo}]
set channel_uy [expr {$bank_rows == 2 ? $north_y - $macro_halo : $core_uy}]
set hist_uy [expr {$core_ly + $hist_height + $macro_halo}]
set centre_x [expr {($core_lx + $core_ux) / 2.0}]
set pair_width [expr {2 * $bank_width + $bank_pin_channel}]
set free_lx [expr {$core_lx + $pair_columns * $pair_width + $pair_columns * $macro_halo}]
set free_ux [expr {$core_ux - 2 * $hist_width - $hist_pin_channel - $macro_halo}]
set notes 0
if {abs($die_ux - ($core_ux + $core_margin)) > 0.001 || abs($die_uy - ($core_uy + $core_margin)) > 0.001} {
  note [format "outline %.3f x %.3f um, the floorplan gives %.3f x %.3f" $die_ux $die_uy \
    [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]]
}
judge "outline" $notes [format "%.3f x %.3f um" $die_ux $die_uy]

# Check each pin's side, layer and place along the edge
set notes 0
dict for {name mterm} $pins {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] != 1} {
    note "$name has [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set west [expr {[$box xMin] == 0}]
  set east [expr {[$box xMax] == [$master getWidth]}]
  set south [expr {[$box yMin] == 0}]
  set north [expr {[$box yMax] == [$master getHeight]}]
  switch -glob -- $name {
    rec_* {set side west; set want $pin_hor_layer; set legal [expr {$west && $y >= $channel_ly && $y <= $channel_uy}]}
    res_* {set side east; set want $pin_hor_layer; set legal [expr {$east && $y >= $hist_uy && $y <= $core_uy}]}
    ring_* {set side north; set want $pin_ver_layer; set legal [expr {$north && $x >= $free_lx && $x <= $core_ux}]}
    clk - rst_n {set side south; set want $pin_ver_layer; set legal [expr {$south && abs($x - $centre_x) <= 2.0}]}
    scan_* {set side south; set want $pin_ver_layer; set legal [expr {$south && $x >= $free_lx && $x <= $free_ux}]}
    default {set side none; set want none; set legal 0}
  }
  if {!$legal || $layer ne $want} {
    note [format "%s on %s at (%.3f, %.3f) is off its place, planned %s on %s" $name $layer $x $y $side $want]
  }
}
judge "pin sides" $notes [format "records west on %s in y %.2f to %.2f, results east on %s above y %.2f, ring north on %s, clk, rst_n and scan south on %s" \
  $pin_hor_layer $channel_ly $channel_uy $pin_hor_layer $hist_uy $pin_ver_layer $pin_ver_layer]

# Check that the obstructions cover each signal layer but round the pins
# Only a rim of one track pitch round each pin may stay open.
set notes 0
set die_set [odb::newSetFromRect 0 0 [$master getWidth] [$master getHeight]]
set open_area 0.0
set blocked {}
foreach level {1 2 3 4 5 6 7 8} {
  set layer [$tech findLayer M$level]
  set pitch [$layer getPitch]
  set cover [odb::newSetFromRect 0 0 0 0]
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $layer} {
      set cover [odb::orSet $cover [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  set access [odb::newSetFromRect 0 0 0 0]
  dict for {name mterm} $pins {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        set shape [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set access [odb::orSet $access [odb::bloatSet $shape $pitch]]
        if {[llength [odb::getRectangles [odb::andSet $cover $shape]]] > 0} {
          lappend blocked $name
        }
      }
    }
  }
  foreach rect [odb::getRectangles [odb::subtractSet [odb::subtractSet $die_set $cover] $access]] {
    note [format "M%d is open at (%.3f, %.3f) to (%.3f, %.3f)" $level \
      [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
    set open_area [expr {$open_area + [um [expr {[$rect xMax] - [$rect xMin]}]] * [um [expr {[$rect yMax] - [$rect yMin]}]]}]
  }
}
judge "obstructions" $notes [format "M1 to M8 covered but within one track pitch of a pin, %.2f um2 open elsewhere" $open_area]

# Check that no obstruction lies on a pin
set notes 0
foreach name $blocked {
  note "an obstruction lies on pin $name"
}
judge "pin access" $notes "no obstruction on the [dict size $pins] signal pins"

# Check that the supply pins are the M9 straps over the core
set notes 0
set centres [dict create]
dict for {name mterm} $supplies {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer ne "M9"} {
        note "$name has a shape on $layer"
        continue
      }
      if {abs([um [$box getDX]] - $strap_width) > 0.001} {
        note [format "%s strap at x %.3f is %.3f um wide" $name [um [$box xMin]] [um [$box getDX]]]
      }
      if {[um [$box yMin]] > $core_ly + 0.05 || [um [$box yMax]] < $core_uy - 0.05} {
        note [format "%s strap at x %.3f spans y %.3f to %.3f only" $name [um [$box xMin]] [um [$box yMin]] [um [$box yMax]]]
      }
      dict lappend centres $name [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    }
  }
}
foreach name {VDD VSS} {
  if {![dict exists $centres $name]} {
    note "no supply pin $name"
    continue
  }
  set xs [lsort -real [dict get $centres $name]]
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    if {abs($right - $left - $strap_pitch) > 0.001} {
      note [format "%s straps at x %.3f and %.3f are not %.1f um apart" $name $left $right $strap_pitch]
    }
  }
  if {[lindex $xs 0] - $core_lx > $strap_pitch || $core_ux - [lindex $xs end] > $strap_pitch} {
    note [format "%s straps span x %.3f to %.3f of a core from %.3f to %.3f" $name [lindex $xs 0] [lindex $xs end] $core_lx $core_ux]
  }
}
if {[dict exists $centres VDD] && [dict exists $centres VSS]} {
  set gap [expr {[lindex [lsort -real [dict get $centres VDD]] 0] - [lindex [lsort -real [dict get $centres VSS]] 0]}]
  if {abs($gap - $strap_spacing - $strap_width) > 0.001} {
    note [format "VDD straps lie %.3f um from the VSS straps" $gap]
  }
}
judge "supply pins" $notes [format "VDD %d and VSS %d straps on M9, %.1f um wide at a %.1f um pitch" \
  [llength [dict get $centres VDD]] [llength [dict get $centres VSS]] $strap_width $strap_pitch]

# Check that every driven net with loads has its parasitics
set notes 0
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set dangling 0
set section [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found} $report] 1]
foreach pin_name [split [string trim $section] "\n"] {
  set pin_name [string trim $pin_name]
  if {$pin_name eq ""} {
    continue
  }
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]}]
  set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    incr dangling
  } else {
    note "$pin_name drives [$net getName] with no parasitics"
  }
}
if {![regexp {Found 0 partially unannotated drivers} $report]} {
  note [lindex [regexp -inline {Found [0-9]+ partially unannotated drivers} $report] 0]
}
judge "SPEF" $notes "every net with a load annotated, $dangling outputs that drive no load"

# Check and read each boundary constraint file
foreach mode {func shift} {
  foreach corner {SS FF} {
    set notes 0
    set path $view_dir/${top}_${mode}_$corner.sdc
    set file [open $path]
    set text [read $file]
    close $file
    foreach word {get_pins get_cells get_nets -reference_pin /opt/ at_mean_arrival} {
      if {[string first $word $text] >= 0} {
        note "it holds $word"
      }
    }
    if {[regexp -line {^\s*source } $text]} {
      note "it sources another file"
    }
    set clocks [regexp -all -inline -line {^create_clock -name (\S+)} $text]
    set clock_names [lmap {match name} $clocks {set name}]
    foreach {match name} [regexp -all -inline {get_clocks \{([^\}]+)\}} $text] {
      if {$name ni $clock_names} {
        note "clock $name is never created"
      }
    }
    set delayed [dict create]
    foreach {match kind name} [regexp -all -inline -line {^set_(input|output)_delay .* \[get_ports \{(\S+)\}\]$} $text] {
      dict set delayed $name $kind
    }
    foreach {match name} [regexp -all -inline {get_ports \{([^\}]+)\}} $text] {
      if {![dict exists $ports $name]} {
        note "port $name is no port of the netlist"
      }
    }
    dict for {name direction} $ports {
      if {$name in {clk ring_clk rst_n ring_rst_n}} {
        continue
      }
      if {![dict exists $delayed $name] || [dict get $delayed $name] ne $direction} {
        note "port $name has no $direction delay"
      }
    }
    set hold [dict get {func 0 shift 1} $mode]
    if {![regexp -line "^set_case_analysis $hold \\\[get_ports \\{scan_en\\}\\\]$" $text]} {
      note "scan_en is not held at $hold"
    }
    if {[catch {read_sdc $path} error]} {
      note "read_sdc stops: $error"
    }
    judge "$mode $corner SDC" $notes "[llength $clock_names] clocks, [dict size $delayed] port delays, scan_en at $hold, ports only"
  }
}

if {$failures > 0} {
  puts "views check FAIL ($failures)"
  exit 1
}
puts "views check PASS"
