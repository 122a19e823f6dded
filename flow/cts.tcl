# Clock tree

source flow/load.tcl
source flow/corners.tcl
source flow/hooks.tcl
read_corner_views
read_db $pnr_dir/7_place.odb
read_sdc $::env(SDC)
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $place_threads
set block [ord::get_db_block]

# Build the tree on the upper layers' wire values
set_wire_rc -clock -layer $clock_wire_layer
run_hook pre_cts
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter {*}$cts_options

# Report where each SRAM joins the register tree
# The tree builder takes the SRAM clock pins as sinks of the register tree and
# gives each its own leaf buffer, because an SRAM clock pin loads 25 fF.
proc registers_below {net} {
  set count 0
  foreach sink [$net getITerms] {
    if {[$sink isOutputSignal]} {
      continue
    }
    set inst [$sink getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      incr count
    } elseif {[regexp {^(BUF|ICG)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr count [registers_below [$output getNet]]
        }
      }
    }
  }
  return $count
}

proc drives_registers {net} {
  foreach sink [$net getITerms] {
    if {![$sink isOutputSignal] && [regexp {^(DFF|SDF)} [[[$sink getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Lift each SRAM's own clock branch up the tree
# The SRAM inputs need 50 ps of hold, and their launching registers sit at the
# same depth, so each input needed hold buffers. The SRAM's own branch is fed
# from further up, which makes its clock earlier by one buffer per level. Its
# inputs and read data have hundreds of ps of setup slack to spare.
# A clock gate in front of an SRAM's clock pin is passed through its CLK pin
# as a buffer through its A pin.
proc clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc sram_branch_top {pin} {
  set net [$pin getNet]
  set top NULL
  while {[registers_below $net] == 0} {
    set top [[$net getFirstOutput] getInst]
    set net [[clock_input $top] getNet]
  }
  return $top
}

# Let each SRAM clock gate drive its clock pin alone
# The tree builder gives the net behind a gate a buffer of its own, and a gate
# that it clusters alone a leaf buffer of its own. Both are taken out, so that
# the gate stands where the leaf buffer of an SRAM without a gate stands.
proc bypass_buffer {iterm} {
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] \
      || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
    return 0
  }
  set buffer [$driver getInst]
  set upper [[$buffer findITerm A] getNet]
  $iterm disconnect
  $iterm connect $upper
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  return 1
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    lappend srams $inst
  }
}
set bypassed 0
foreach inst $srams {
  set pin [$inst findITerm clk]
  set gate NULL
  set net [$pin getNet]
  while {[registers_below $net] == 0} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gate $driver
      break
    }
    set net [[clock_input $driver] getNet]
  }
  if {$gate eq "NULL"} {
    continue
  }
  while {[bypass_buffer $pin]} {
    incr bypassed
  }
  while {[bypass_buffer [$gate findITerm CLK]]} {
    incr bypassed
  }
}
puts "sram clock buffers taken out beside the gates: $bypassed"

set lifted 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  set top [sram_branch_top [$inst findITerm clk]]
  if {$top eq "NULL"} {
    continue
  }

  # Take the master's own levels where a part gives them in pairs
  set levels $sram_clock_lift
  if {[llength $sram_clock_lift] > 1} {
    set levels [dict get $sram_clock_lift [[$inst getMaster] getName]]
  }

  # Lift a gate off a leaf net to the net that feeds the leaf buffers
  # A gate stands in the place of a leaf buffer, so it is fed where the leaf
  # buffers are. Sinks of their own make the gate's level, not the setting.
  if {[string match ICG* [[$top getMaster] getName]]} {
    set levels [drives_registers [[$top findITerm CLK] getNet]]
  }
  for {set level 0} {$level < $levels} {incr level} {
    set input [clock_input $top]
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set parent [$driver getInst]
    set upper [[$parent findITerm A] getNet]
    $input disconnect
    $input connect $upper
    incr lifted
  }
}
puts "sram clock branches lifted by $lifted levels in all"

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  set levels 0
  while {[registers_below $net] == 0} {
    set net [[clock_input [[$net getFirstOutput] getInst]] getNet]
    incr levels
  }
  puts "sram clock [$inst getName] joins the register tree $levels levels up, at [$net getName] with [registers_below $net] registers below"
}

# Restitch the chains leaf by leaf
# A scan path between flops under two different leaf buffers needed a hold
# buffer in most cases, and one under a single leaf buffer never did (run 007:
# 5,101 of 9,007 against 0 of 2,449). The chains of each clock are therefore
# cut again from the clock tree, which they follow leaf by leaf in depth-first
# order. Each chain keeps its scan_in and scan_out pins and its length.
proc remove_dead_buffer {inst} {
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return
  }
  set input [[$inst findITerm A] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  incr ::removed_buffers
  if {$input ne "NULL" && [llength [$input getITerms]] == 1} {
    set driver [$input getFirstOutput]
    if {$driver ne "NULL"} {
      remove_dead_buffer [$driver getInst]
    }
  }
}

proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName].scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Find the pin that takes the chain's last bit toward scan_out
# The walk back from the port passes only buffers that serve the port alone. A
# cell whose output also has functional loads, such as the inverter that gives
# a swapped flop its Q, ends it.
proc scan_out_sink {block chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set sink $bterm
  set net [$bterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan_out\[$chain\] has no driver"
    }
    set inst [$driver getInst]
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || $loads != 1} {
      return $sink
    }
    set sink [$inst findITerm A]
    set net [$sink getNet]
  }
}

# Move a synchronizer's first stage away from the end of a chain
proc keep_meta_from_end {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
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

# List the clock nets below a net depth first, siblings from west to east
# Two leaves under one parent differ only in their leaf buffers, so a scan link
# between them sees little skew and variation, while one between leaves that
# part at the root sees the variation of the whole tree.
proc tree_order {net} {
  set order [list $net]
  set children {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend children [list [$output getNet] {*}[centre $inst]]
      }
    }
  }
  foreach child [lsort -real -index 1 $children] {
    lappend order {*}[tree_order [lindex $child 0]]
  }
  return $order
}

# Read the chains of the placement stage
set chains [dict create]
set chain_clock [dict create]
set file [open $pnr_dir/scan_chains.txt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> chain clock count]} {
    dict set chains $chain {}
    dict set chain_clock $chain $clock
  } elseif {[string trim $line] ne ""} {
    set name [string trim $line]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan flop $name of the chain record is not in the design"
    }
    dict lappend chains $chain $inst
  }
}
close $file

# Note each chain's first and last connection
set start_nets {}
dict for {chain flops} $chains {
  set start($chain) [[[lindex $flops 0] findITerm SI] getNet]
  set finish($chain) [scan_out_sink $block $chain]
  lappend start_nets $start($chain)
}

# Cut each clock's chains again from its leaves
set removed_buffers 0
set same_leaf 0
set new_chains [dict create]
foreach clock [lsort -unique [dict values $chain_clock]] {
  set members {}
  set flops {}
  dict for {chain clock_of} $chain_clock {
    if {$clock_of eq $clock} {
      set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
      lappend members [list $chain [$box xMin]]
      lappend flops {*}[dict get $chains $chain]
    }
  }
  set members [lsort -integer -index 1 $members]

  # Order the flops by their leaf's place in the tree, and by x within a leaf
  set rank [dict create]
  set index 0
  foreach net [tree_order [[$block findBTerm $clock] getNet]] {
    dict set rank [$net getName] $index
    incr index
  }
  set ranked {}
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {![dict exists $rank $leaf]} {
      error "scan flop [$flop getName] is not below the $clock tree"
    }
    lappend ranked [list $flop [dict get $rank $leaf] [lindex [centre $flop] 0]]
  }
  set order [lmap entry [lsort -integer -index 1 [lsort -real -index 2 $ranked]] {lindex $entry 0}]
  set leaves [llength [lsort -unique [lmap entry $ranked {lindex $entry 1}]]]

  # Give equal cuts to the chains in the order of their scan_in pins
  set total [llength $order]
  set index 0
  foreach member $members {
    set chain [lindex $member 0]
    set first [expr {$index * $total / [llength $members]}]
    set last [expr {($index + 1) * $total / [llength $members] - 1}]
    dict set new_chains $chain [keep_meta_from_end [lrange $order $first $last]]
    incr index
  }
  puts "clock $clock: $leaves leaves in [llength $members] chains"
}

# Take the old links off
dict for {chain flops} $chains {
  foreach flop $flops {
    set si [$flop findITerm SI]
    set old [$si getNet]
    $si disconnect
    if {$old eq "NULL" || $old in $start_nets} {
      continue
    }
    if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      set driver [$old getFirstOutput]
      if {$driver ne "NULL"} {
        remove_dead_buffer [$driver getInst]
      }
    }
  }
}

# Link the new chains from scan_in to scan_out
set record [open $pnr_dir/scan_chains_cts.txt w]
foreach chain [lsort -integer [dict keys $new_chains]] {
  set order [dict get $new_chains $chain]
  set net $start($chain)
  set previous ""
  foreach flop $order {
    [$flop findITerm SI] connect $net
    if {$previous ne "" && [[$previous findITerm CLK] getNet] eq [[$flop findITerm CLK] getNet]} {
      incr same_leaf
    }
    set net [output_net $flop]
    set previous $flop
  }
  $finish($chain) disconnect
  $finish($chain) connect $net

  puts $record "chain $chain [dict get $chain_clock $chain] [llength $order]"
  foreach flop $order {
    puts $record "  [$flop getName]"
  }
}
close $record

# Remove scan outputs that now drive nothing
set unused 0
dict for {chain flops} $chains {
  foreach flop $flops {
    set net [[$flop findITerm QN] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      [$flop findITerm QN] disconnect
      odb::dbNet_destroy $net
      incr unused
    }
  }
}
puts "scan chains restitched by leaf: $same_leaf links under one leaf buffer, $removed_buffers old link buffers removed, $unused unused scan outputs removed"

# Port budgets follow the tree, in every timed mode
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement
report_clock_tree
report_corner_timing

# Repair setup, then hold at both corners
run_hook pre_cts_repair
repair_timing -setup -setup_margin $setup_margin {*}$repair_options
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}$repair_options {*}$hold_options
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# Report the tree and timing after repair
estimate_parasitics -placement
report_clock_tree
report_corner_timing
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_checkpoint 8_cts
