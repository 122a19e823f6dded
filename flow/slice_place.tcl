# Slice register placement

source flow/load.tcl
source flow/slice_slots.tcl
load_checkpoint 5_scan_stitch
set_thread_count $place_threads

# Work out the slots from the register list
set block [ord::get_db_block]
set slots [slice_slots $slice_list $datapath_span $macro_halo]
dict for {pattern count} $slice_counts {
  puts [format "%-32s %5d registers" $pattern $count]
  if {$count == 0} {
    error "no register matches $pattern"
  }
}

# Index the rows and the fixed cells in them by height
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}

# Find the free site nearest a slot, within the slice tolerance
proc free_x {x y width} {
  set site [dbu $::site_width]
  set reach [expr {int(0.9 * [dbu $::slice_tolerance] / $site)}]
  for {set step 0} {$step <= $reach} {incr step} {
    foreach candidate [lsort -unique [list [expr {$x + $step * $site}] [expr {$x - $step * $site}]]] {
      set orient ""
      foreach span $::rows($y) {
        lassign $span low high row_orient
        if {$candidate >= $low && $candidate + $width <= $high} {
          set orient $row_orient
          break
        }
      }
      if {$orient eq ""} {
        continue
      }
      set clear 1
      if {[info exists ::taken($y)]} {
        foreach span $::taken($y) {
          if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
            set clear 0
            break
          }
        }
      }
      if {$clear} {
        return [list $candidate $orient]
      }
    }
  }
  return {}
}

# Place and fix each register at its slot
set record [open $pnr_dir/slice_slots.tsv w]
puts $record "register\tx_um\ty_um"
dict for {name slot} $slots {
  lassign $slot x y pattern
  set inst [$block findInst $name]
  set y_dbu [dbu $y]
  if {![info exists rows($y_dbu)]} {
    error "slot of $name at y $y um is on no row"
  }
  set width [[$inst getMaster] getWidth]
  set legal [free_x [dbu $x] $y_dbu $width]
  if {$legal eq ""} {
    error "no free site within reach of the slot of $name at ($x, $y) um"
  }
  lassign $legal x_dbu orient
  $inst setOrient $orient
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus FIRM
  lappend taken($y_dbu) [list $x_dbu [expr {$x_dbu + $width}]]
  puts $record "$name\t$x\t$y"
}
close $record
puts "fixed [dict size $slots] slice registers"

# Settle the other cells round the fixed columns
global_placement -timing_driven -incremental -density $place_density
report_design_area

save_checkpoint 6_slice_place 1
write_verilog $pnr_dir/6_slice_place.v
