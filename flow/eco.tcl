# Functional ECO on the signed-off database

source flow/load.tcl
source flow/corners.tcl
source flow/hooks.tcl
set start_dir $::env(ECO_START_DIR)
read_corner_views
read_db $start_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads
set_extraction_rules_file $rcx_rules
set db [ord::get_db]
set block [ord::get_db_block]

# Time the start database as a reference
extract_parasitics -for_timing -ext_model_file $rcx_rules
puts "start timing"
report_corner_timing

proc distance {first second} {
  set box1 [$first getBBox]
  set box2 [$second getBBox]
  return [expr {abs([$box1 xMin] - [$box2 xMin]) + abs([$box1 yMin] - [$box2 yMin])}]
}

# Note every cell of the start database and its place
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
puts "start cells: [dict size $start_cells] without fill"

# Take on the scan netlist of the change
global_route -start_incremental
set eco_netlist $pnr_dir/eco_target.v
run_hook eco_netlist
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set new_cells {}
set removed 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend new_cells $inst
  }
}
dict for {name entry} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco cells: [llength $new_cells] new, $removed removed"

# Find the flops of the start database's chains
set chains [dict create]
set chain_of [dict create]
set file [open $start_dir/scan_chains_cts.txt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> chain clock count]} {
    dict set chains $chain [list]
    dict set chain_clock $chain $clock
  } elseif {[string trim $line] ne ""} {
    set inst [$block findInst [string trim $line]]
    dict lappend chains $chain $inst
    dict set chain_of [$inst getName] $chain
  }
}
close $file

# Find the clock gate above a clock pin, or none for the free tree
proc clock_gate_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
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

# Find the pin behind a chain's last flop toward scan_out
proc scan_sink_after {flop} {
  set net [[$flop findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $iterm
    }
  }
  error "no scan_out buffer behind [$flop getName]"
}

# Make each new flop a scan flop, on the leaf and in the chain of its nearest neighbour
# The neighbour is the closest chain flop under the same clock gate whose clock
# comes from a leaf buffer, so that the new flop never loads the root net and
# its scan link stays under one leaf.
set touched_nets {}
set new_flops {}
foreach inst $new_cells {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  set kind [lindex [split [$master getName] _] 0]
  if {![dict exists $scan_map $kind]} {
    error "new register [$inst getName] ([$master getName]) has no scan twin"
  }
  set scan_master [$db findMaster [dict get $scan_map $kind]_[join [lrange [split [$master getName] _] 1 end] _]]
  set gate [clock_gate_of [[$inst findITerm CLK] getNet]]

  set best ""
  set best_distance 0
  dict for {name chain} $chain_of {
    set flop [$block findInst $name]
    set leaf [[$flop findITerm CLK] getNet]
    set leaf_driver [$leaf getFirstOutput]
    if {$leaf_driver eq "NULL" || ![string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
      continue
    }
    if {[clock_gate_of $leaf] ne $gate} {
      continue
    }
    set gap [distance $inst $flop]
    if {$best eq "" || $gap < $best_distance} {
      set best $flop
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "no chain flop shares the clock of [$inst getName]"
  }

  # Swap in the scan flop at the same place
  set name [$inst getName]
  set location [$inst getLocation]
  set pins [dict create]
  foreach pin {D QN} {
    dict set pins $pin [[$inst findITerm $pin] getNet]
  }
  lappend touched_nets [[$inst findITerm CLK] getNet]
  $inst rename "$name.plain"
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $pins {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $flop setLocation {*}$location
  $flop setPlacementStatus PLACED

  # Clock it from the neighbour's leaf, and enable it from the neighbour's scan_en net
  set leaf [[$best findITerm CLK] getNet]
  [$flop findITerm CLK] connect $leaf
  set enable [[$best findITerm SE] getNet]
  [$flop findITerm SE] connect $enable
  lappend touched_nets $leaf $enable

  # Link it into the chain behind the neighbour
  set chain [dict get $chain_of [$best getName]]
  set order [dict get $chains $chain]
  set position [lsearch -exact $order $best]
  if {$position == [llength $order] - 1} {
    set sink [scan_sink_after $best]
  } else {
    set sink [[lindex $order [expr {$position + 1}]] findITerm SI]
  }
  set link [$sink getNet]
  $sink disconnect
  [$flop findITerm SI] connect $link
  set output [output_net $flop]
  $sink connect $output
  lappend touched_nets $link $output
  dict set chains $chain [linsert $order [expr {$position + 1}] $flop]
  dict set chain_of $name $chain
  lappend new_flops $flop
  puts "eco flop $name: chain $chain behind [$best getName], leaf [$leaf getName], [format %.2f [microns $best_distance]] um away"
}

# Place the new cells, with every start cell held where it is
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [lindex [dict get $start_cells [$inst getName]] 3] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Route again every net that the change touched
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] master x y
    if {[$inst getLocation] eq [list $x $y] && [[$inst getMaster] getName] eq $master} {
      continue
    }
    incr moved
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend touched_nets [$iterm getNet]
    }
  }
}
set rerouted 0
foreach net [lsort -unique $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco placement: $moved start cells moved or resized, $rerouted nets to route again"
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $pnr_dir/eco_route_drc.rpt -verbose 1 {*}$route_options

# Repair the last violations on extracted wires
unset_dont_use $hold_cells
run_hook post_route_repair
set_dont_use $hold_cells

# Fill the rows
unset_dont_use $fill_cells
filler_placement $fill_cells
global_connect
check_placement -verbose

# Time the extracted layout at both corners
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_clock_tree
report_corner_timing
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_antennas

# Record the chains and the cells of the change
set record [open $pnr_dir/scan_chains_cts.txt w]
foreach chain [lsort -integer [dict keys $chains]] {
  set order [dict get $chains $chain]
  puts $record "chain $chain [dict get $chain_clock $chain] [llength $order]"
  foreach flop $order {
    puts $record "  [$flop getName]"
  }
}
close $record

set record [open $pnr_dir/eco_cells.tsv w]
puts $record "cell\tmaster\tx_um\ty_um"
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"
      || [string match FILLER_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $record "[$inst getName]\t[[$inst getMaster] getName]\t[format %.3f [microns $x]]\t[format %.3f [microns $y]]"
  incr added
}
close $record
puts "eco cells in the final database: $added besides fill"

# Write the final database, DEF, netlist and parasitics
save_checkpoint final 1
write_verilog $pnr_dir/final.v
write_spef $pnr_dir/final.spef
