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

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  set levels 0
  while {[registers_below $net] == 0} {
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    incr levels
  }
  puts "sram clock [$inst getName] joins the register tree $levels levels up, at [$net getName] with [registers_below $net] registers below"
}

# Restitch each chain in clock-leaf order
# A scan path between flops under two different leaf buffers needed a hold
# buffer in most cases, and one under a single leaf buffer never did (run 007:
# 5,101 of 9,007 against 0 of 2,449). Each chain therefore visits the flops of
# one leaf together, in their old order. The last flop keeps its place, so no
# chain comes to end on a synchronizer's first stage.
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

set chains {}
set file [open $pnr_dir/scan_chains.txt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> chain clock count]} {
    lappend chains [list $chain $clock {}]
  } elseif {[string trim $line] ne ""} {
    set name [string trim $line]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan flop $name of the chain record is not in the design"
    }
    lset chains end 2 [linsert [lindex $chains end 2] end $inst]
  }
}
close $file

set removed_buffers 0
set same_leaf 0
set record [open $pnr_dir/scan_chains_cts.txt w]
foreach entry $chains {
  lassign $entry chain clock flops
  set start [[[lindex $flops 0] findITerm SI] getNet]
  set last [lindex $flops end]

  # Group the flops by leaf net
  set groups [dict create]
  foreach flop [lrange $flops 0 end-1] {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set order [concat {*}[dict values $groups] [list $last]]

  # Take the old links off, then link the new order
  set old_nets {}
  foreach flop $order {
    set si [$flop findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
  set net $start
  set previous ""
  foreach flop $order {
    [$flop findITerm SI] connect $net
    if {$previous ne "" && [[$previous findITerm CLK] getNet] eq [[$flop findITerm CLK] getNet]} {
      incr same_leaf
    }
    set net [output_net $flop]
    set previous $flop
  }

  # Remove the buffers that only served the old links
  foreach old $old_nets {
    if {$old eq "NULL" || $old eq $start} {
      continue
    }
    if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      set driver [$old getFirstOutput]
      if {$driver ne "NULL"} {
        remove_dead_buffer [$driver getInst]
      }
    }
  }

  puts $record "chain $chain $clock [llength $order]"
  foreach flop $order {
    puts $record "  [$flop getName]"
  }
}
close $record
puts "scan chains restitched by leaf: $same_leaf links under one leaf buffer, $removed_buffers old link buffers removed"

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree
report_corner_timing

# Repair setup, then hold at both corners
run_hook pre_cts_repair
repair_timing -setup -setup_margin $setup_margin {*}$repair_options
repair_timing -hold -hold_margin $hold_margin {*}$repair_options
detailed_placement
check_placement -verbose

# Report the tree and timing after repair
estimate_parasitics -placement
report_clock_tree
report_corner_timing
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_checkpoint 8_cts
