# Cell density map

source flow/settings.tcl

# Read the placed design
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
read_def $::env(DENSITY_DEF)
set block [ord::get_db_block]
set units [$block getDefUnits]
set bin [expr {round($::env(DENSITY_BIN) * $units)}]
set core [$block getCoreArea]
set columns [expr {int(ceil(double([$core dx]) / $bin))}]
set bins_high [expr {int(ceil(double([$core dy]) / $bin))}]
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $bins_high} {incr j} {
    set cells($i,$j) 0.0
    set rows($i,$j) 0.0
  }
}

# Add up the row area in each bin
foreach row [$block getRows] {
  set box [$row getBBox]
  set j [expr {min($bins_high - 1, int(([$box yMin] - [$core yMin]) / $bin))}]
  for {set i 0} {$i < $columns} {incr i} {
    set low [expr {[$core xMin] + $i * $bin}]
    set overlap [expr {min($low + $bin, [$box xMax]) - max($low, [$box xMin])}]
    if {$overlap > 0} {
      set rows($i,$j) [expr {$rows($i,$j) + double($overlap) * [$box dy]}]
    }
  }
}

# Add up the standard cell area in each bin, taps aside
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  set i [expr {min($columns - 1, int((([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin))}]
  set j [expr {min($bins_high - 1, int((([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin))}]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  set cells($i,$j) [expr {$cells($i,$j) + $area}]
  set total [expr {$total + $area}]
}

# Print the map, north up, one bin a column
# A bin with less than a fifth of its area in rows is shown as a dot.
puts [format "density: %s, %.0f um2 of standard cells, %.1f um bins, percent of row area" \
  $::env(DENSITY_DEF) [expr {$total / $units / $units}] $::env(DENSITY_BIN)]
for {set j [expr {$bins_high - 1}]} {$j >= 0} {incr j -1} {
  set line [format "%6.1f |" [expr {([$core yMin] + $j * $bin) / double($units)}]]
  for {set i 0} {$i < $columns} {incr i} {
    if {$rows($i,$j) < 0.2 * $bin * $bin} {
      append line "   ."
    } else {
      append line [format "%4.0f" [expr {100.0 * $cells($i,$j) / $rows($i,$j)}]]
    }
  }
  puts $line
}
set axis "       "
for {set i 0} {$i < $columns} {incr i 2} {
  append axis [format "%-8.0f" [expr {([$core xMin] + $i * $bin) / double($units)}]]
}
puts $axis
