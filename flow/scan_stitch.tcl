# Scan chain stitching

source flow/load.tcl
# A part with spare cells stitches the database of its spare stage
load_checkpoint [expr {[info exists spare_rows] ? "4_spare_cells" : "4_global_place"}]

set block [ord::get_db_block]

# Find the clock port behind a clock pin, through buffers and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Order flops up the west half and down the east half of their column
proc column_order {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -real -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  set order {}
  foreach flop [concat $west $east] {
    lappend order [lindex $flop 0]
  }
  return $order
}

# Move a synchronizer's first stage away from the end of a chain
proc keep_meta_from_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *meta_q* [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "chain holds only synchronizer first stages"
  }
  set flop [lindex $chain $index]
  return [linsert [lreplace $chain $index $index] end $flop]
}

# Remove a driver, and the cells before it, once nothing reads it
proc remove_dead_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  puts "removed [$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_dead_driver [$iterm getInst]
      }
    }
  }
}

# Return the net on a flop's QN, making one if the flop drives nothing
proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName].scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Sort the scan flops by clock
set domains(clk) {}
set domains(ring_clk) {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![info exists domains($root)]} {
    error "scan flop [$inst getName] is clocked from '$root'"
  }
  set box [$inst getBBox]
  lappend domains($root) [list $inst \
    [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
puts "scan flops: [llength $domains(clk)] on clk, [llength $domains(ring_clk)] on ring_clk"

# Cut the clk flops into columns of equal length, west to east
set column_count [expr {$scan_chains - 1}]
set clk_flops [lsort -real -index 1 $domains(clk)]
set total [llength $clk_flops]
set columns {}
for {set column 0} {$column < $column_count} {incr column} {
  set first [expr {$column * $total / $column_count}]
  set last [expr {($column + 1) * $total / $column_count - 1}]
  lappend columns [column_order [lrange $clk_flops $first $last]]
}

# Give the columns to the chains in the order of their scan_in pins
set pins {}
for {set chain 0} {$chain < $column_count} {incr chain} {
  set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  lappend pins [list $chain [$box xMin]]
}
set chains {}
foreach pin [lsort -integer -index 1 $pins] column $columns {
  dict set chains [lindex $pin 0] $column
}
dict set chains $scan_ring_chain [column_order $domains(ring_clk)]

# Stitch each chain from scan_in through SI and QN to scan_out
set record [open $pnr_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [keep_meta_from_end [dict get $chains $chain]]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # Free scan_out from its tie
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        remove_dead_driver $driver
      }
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }

  # Link the flops
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
  }
  $scan_out connect $net

  set clock [expr {$chain == $scan_ring_chain ? "ring_clk" : "clk"}]
  puts [format "chain %2d  %-8s %5d flops  first %s  last %s" $chain $clock \
    [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  puts $record "chain $chain $clock [llength $flops]"
  foreach flop $flops {
    puts $record "  [$flop getName]"
  }
}
close $record

# Hold the clk chains to the length spread
set lengths {}
dict for {chain flops} $chains {
  if {$chain != $scan_ring_chain} {
    lappend lengths [llength $flops]
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > $scan_length_spread * $longest} {
  error "clk chains range from $shortest to $longest flops"
}
puts "clk chains hold $shortest to $longest flops"

save_checkpoint 5_scan_stitch
