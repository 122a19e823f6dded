# SRAM clock gates of the low-power build

# Each SRAM's clock passes a clock gate in its wrapper, which drives the
# macro's clock pin alone. The gate takes the place of the leaf buffer that
# clocks the SRAM in release 1.1, so it stands at the row sites nearest to the
# macro's clock pin outside the halo. It is placed before legalization and
# fixed there, so that legalization, the clock tree's repair and every later
# placement leave it where it stands.

# The gates that drive an SRAM clock pin, as pairs of gate and pin
proc sram_gate_pins {} {
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::sram_masters} {
      continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      error "SRAM [$inst getName] has no clock net"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $::sram_gate_master} {
      error "SRAM [$inst getName] is not clocked by a $::sram_gate_master gate"
    }
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      error "the gate of SRAM [$inst getName] drives more than its clock pin"
    }
    lappend pairs [list [$driver getInst] $pin]
  }
  return $pairs
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place each gate at the free row site nearest to its SRAM's clock pin
# Rows are cut round each macro's halo, so every row site lies outside it. A
# site is free when the gate does not overlap a fixed cell (taps, macros, the
# gates placed before it) or a placement blockage.
proc place_sram_gates {} {
  set block [ord::get_db_block]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      set box [$inst getBBox]
      lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set placed 0
  foreach pair [sram_gate_pins] {
    lassign $pair gate pin
    lassign [box_centre [$pin getBBox]] pin_x pin_y
    set master [$gate getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set best {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set row_x [$box xMin]
      set y [$box yMin]
      # Distance in y is the same for every site of the row
      set dy [expr {abs($y + $height / 2 - $pin_y)}]
      if {$best ne "" && $dy >= [lindex $best 0]} {
        continue
      }
      # Sites from the one nearest to the pin outward, both ways
      set last [expr {([$box xMax] - $width - $row_x) / $site}]
      set nearest [expr {round(double($pin_x - $width / 2 - $row_x) / $site)}]
      set nearest [expr {max(0, min($last, $nearest))}]
      for {set step 0} {$step <= $last} {incr step} {
        set found 0
        foreach index [lsort -unique [list [expr {$nearest - $step}] [expr {$nearest + $step}]]] {
          if {$index < 0 || $index > $last} {
            continue
          }
          set x [expr {$row_x + $index * $site}]
          set distance [expr {abs($x + $width / 2 - $pin_x) + $dy}]
          if {$best ne "" && $distance >= [lindex $best 0]} {
            continue
          }
          set free 1
          foreach other $fixed {
            lassign $other lx ly ux uy
            if {$x < $ux && $x + $width > $lx && $y < $uy && $y + $height > $ly} {
              set free 0
              break
            }
          }
          if {$free} {
            set best [list $distance $x $y [$row getOrient]]
            set found 1
          }
        }
        # Sites further along the row are further from the pin
        if {$found || ($best ne "" && $step * $site + $dy >= [lindex $best 0])} {
          break
        }
      }
    }
    if {$best eq ""} {
      error "no free row site for the gate of [[$pin getInst] getName]"
    }
    lassign $best distance x y orient
    $gate setOrient $orient
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM
    lappend fixed [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    incr placed
    puts [format "sram gate %s at %.3f %.3f, %.2f um from the clock pin of %s" [$gate getName] \
      [microns $x] [microns $y] [microns $distance] [[$pin getInst] getName]]
  }
  puts "sram gates placed: $placed"
}
