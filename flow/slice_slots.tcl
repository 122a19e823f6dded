# Slice register slots

# Read the register list as {pattern column pitch} rows
proc read_slice_list {path} {
  set rows {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "pattern"} {
      continue
    }
    if {[llength $fields] != 3 || ![string is integer [lindex $fields 1]] \
        || ![string is double [lindex $fields 2]]} {
      close $file
      error "unreadable register list line: $line"
    }
    lappend rows $fields
  }
  close $file
  return $rows
}

# Split a register instance name into its base name and bit
proc register_bit {name} {
  set plain [string map {\\ {}} $name]
  regsub {\$.*$} $plain {} plain
  if {[regexp {^(.*)\[([0-9]+)\]$} $plain -> base bit]} {
    return [list $base $bit]
  }
  return [list $plain 0]
}

# Work out every listed register's slot
# Returns a dict of instance name to {x y pattern}, in microns, and sets
# ::slice_counts to the number of registers that each pattern matched.
proc slice_slots {list_path span halo} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set core [$block getCoreArea]
  set core_lx [expr {double([$core xMin]) / $units}]
  set core_ly [expr {double([$core yMin]) / $units}]
  set core_ux [expr {double([$core xMax]) / $units}]
  set core_uy [expr {double([$core yMax]) / $units}]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set row_height [expr {double([$site getHeight]) / $units}]
  set site_width [expr {double([$site getWidth]) / $units}]
  set entries [read_slice_list $list_path]

  # Match registers to the list, first pattern first
  array set members {}
  set ::slice_counts [dict create]
  foreach entry $entries {
    dict set ::slice_counts [lindex $entry 0] 0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} {
      continue
    }
    lassign [register_bit [$inst getName]] base bit
    set index 0
    foreach entry $entries {
      if {[string match [lindex $entry 0] $base]} {
        lappend members($index) [list $inst $base $bit]
        dict incr ::slice_counts [lindex $entry 0]
        break
      }
      incr index
    }
  }

  # Gather each column's lanes, one lane per register base name
  set columns [dict create]
  set index 0
  foreach entry $entries {
    lassign $entry pattern column pitch
    set pitch_rows [expr {max(1, round($pitch / $row_height))}]
    if {[dict exists $columns $column pitch_rows] && [dict get $columns $column pitch_rows] != $pitch_rows} {
      error "column $column is listed with two bit pitches"
    }
    dict set columns $column pitch_rows $pitch_rows
    if {[info exists members($index)]} {
      foreach member $members($index) {
        lassign $member inst base bit
        dict set columns $column lanes $base $bit $inst
        dict set columns $column patterns $base $pattern
      }
    }
    incr index
  }

  # Size each column from its lanes and widest register
  set total_width 0.0
  dict for {column info} $columns {
    if {![dict exists $info lanes]} {
      continue
    }
    set widest 0.0
    set bits 0
    dict for {base bit_insts} [dict get $info lanes] {
      dict for {bit inst} $bit_insts {
        set widest [expr {max($widest, double([[$inst getMaster] getWidth]) / $units)}]
        set bits [expr {max($bits, $bit + 1)}]
      }
    }
    set pitch_rows [dict get $info pitch_rows]
    set stack [expr {max(1, $pitch_rows - 1)}]
    set lane_count [dict size [dict get $info lanes]]
    set lane_pitch [expr {ceil(($widest + 6 * $site_width) / $site_width) * $site_width}]
    set width [expr {ceil(double($lane_count) / $stack) * $lane_pitch}]
    dict set columns $column stack $stack
    dict set columns $column lane_pitch $lane_pitch
    dict set columns $column width $width
    dict set columns $column height [expr {$bits * $pitch_rows * $row_height}]
    set total_width [expr {$total_width + $width}]
  }

  # Spread the columns over the datapath span
  # A macro that starts inside the span and reaches past its end cuts the span
  # one halo short of it. Macros that lie wholly inside the span stay, and the
  # columns over them start above them.
  set span_lx [expr {$core_lx + [lindex $span 0] * ($core_ux - $core_lx)}]
  set span_ux [expr {$core_lx + [lindex $span 1] * ($core_ux - $core_lx)}]
  set span_end $span_ux
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set macro [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($edge) / $units}}]
      lappend macros $macro
      lassign $macro macro_lx macro_ly macro_ux macro_uy
      if {$macro_lx > $span_lx && $macro_ux > $span_end} {
        set span_ux [expr {min($span_ux, $macro_lx - $halo)}]
      }
    }
  }
  set used_columns [llength [dict keys [dict filter $columns script {column info} {dict exists $info width}]]]
  set gap [expr {($span_ux - $span_lx - $total_width) / ($used_columns + 1)}]
  if {$gap < 0} {
    error [format "slice columns need %.1f um, the datapath span has %.1f um" $total_width [expr {$span_ux - $span_lx}]]
  }
  set x [expr {$span_lx + $gap}]
  foreach column [lsort -integer [dict keys $columns]] {
    if {![dict exists $columns $column width]} {
      continue
    }
    set column_x [expr {$core_lx + round(($x - $core_lx) / $site_width) * $site_width}]
    dict set columns $column x $column_x
    set x [expr {$x + [dict get $columns $column width] + $gap}]
  }

  # Find the highest macro under each column, with its halo
  set tallest 0.0
  dict for {column info} $columns {
    if {![dict exists $info x]} {
      continue
    }
    set column_lx [dict get $info x]
    set column_ux [expr {$column_lx + [dict get $info width]}]
    set floor ""
    foreach macro $macros {
      lassign $macro macro_lx macro_ly macro_ux macro_uy
      if {$column_lx < $macro_ux + $halo && $macro_lx - $halo < $column_ux} {
        set top [expr {$macro_uy + $halo}]
        set floor [expr {$floor eq "" ? $top : max($floor, $top)}]
      }
    }
    dict set columns $column floor $floor
    if {$floor eq ""} {
      set tallest [expr {max($tallest, [dict get $info height])}]
    } elseif {[dict get $info height] > $core_uy - $floor} {
      error [format "slice column %d needs %.1f um of height, the core has %.1f um above the macro under it" \
        $column [dict get $info height] [expr {$core_uy - $floor}]]
    }
  }
  if {$tallest > $core_uy - $core_ly} {
    error [format "slice columns need %.1f um of height, the core has %.1f um" $tallest [expr {$core_uy - $core_ly}]]
  }

  # Place bit 0 of every free column on one row, centring the tallest column
  # A column over a macro has its bit 0 on the first row above the macro's halo.
  set base_row [expr {floor(($core_uy - $core_ly - $tallest) / 2.0 / $row_height)}]
  set slots [dict create]
  foreach column [lsort -integer [dict keys $columns]] {
    set info [dict get $columns $column]
    if {![dict exists $info width]} {
      continue
    }
    if {[dict get $info floor] eq ""} {
      set bottom [expr {$core_ly + $base_row * $row_height}]
    } else {
      set bottom [expr {$core_ly + ceil(([dict get $info floor] - $core_ly) / $row_height - 1e-6) * $row_height}]
    }
    set stack [dict get $info stack]
    set lane_pitch [dict get $info lane_pitch]
    set pitch [expr {[dict get $info pitch_rows] * $row_height}]
    set column_x [dict get $info x]
    set lane 0
    foreach base [lsort -dictionary [dict keys [dict get $info lanes]]] {
      set lane_x [expr {$column_x + ($lane / $stack) * $lane_pitch}]
      set lane_row [expr {$lane % $stack}]
      dict for {bit inst} [dict get $info lanes $base] {
        set y [expr {$bottom + $bit * $pitch + $lane_row * $row_height}]
        dict set slots [$inst getName] [list $lane_x $y [dict get $info patterns $base]]
      }
      incr lane
    }
  }
  return $slots
}
