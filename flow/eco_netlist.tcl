# Scan netlist of the change

source flow/load.tcl
source flow/hooks.tcl
set start_dir $::env(ECO_START_DIR)
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
read_timing_views
read_verilog $::env(ECO_BASE_NETLIST)
link_design $top_module
set db [ord::get_db]
set block [ord::get_db_block]

proc cell_table {} {
  set table [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set table [$inst getName] [[$inst getMaster] getName]
  }
  return $table
}

proc unit_of {name} {
  if {[regexp {^(u_[^./]+)[./]} $name -> unit]} {
    return $unit
  }
  return top
}

# Apply the change to the netlist of the start database
# The difference between the two synthesized netlists, counted here cell by
# cell, is the estimate that the layout change is judged against.
set before [cell_table]
set eco_netlist $::env(ECO_NETLIST)
run_hook eco_netlist
set after [cell_table]

set added [dict create]
set removed [dict create]
dict for {name master} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $master} {
    dict incr added [unit_of $name]
  }
}
dict for {name master} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $master} {
    dict incr removed [unit_of $name]
  }
}
set record [open $pnr_dir/netlist_difference.tsv w]
puts $record "unit\tadded\tremoved"
set total_added 0
set total_removed 0
foreach unit [lsort -unique [concat [dict keys $added] [dict keys $removed]]] {
  set unit_added [expr {[dict exists $added $unit] ? [dict get $added $unit] : 0}]
  set unit_removed [expr {[dict exists $removed $unit] ? [dict get $removed $unit] : 0}]
  puts $record "$unit\t$unit_added\t$unit_removed"
  puts "netlist difference $unit: $unit_added cells added, $unit_removed removed"
  incr total_added $unit_added
  incr total_removed $unit_removed
}
puts $record "total\t$total_added\t$total_removed"
close $record
puts "netlist difference: $total_added cells added, $total_removed removed"

# Read the scan flops of the start database
set start_masters [dict create]
set file [open $pnr_dir/start_registers.tsv]
foreach line [split [read $file] "\n"] {
  set fields [split $line "\t"]
  if {[llength $fields] == 2} {
    dict set start_masters [lindex $fields 0] [lindex $fields 1]
  }
}
close $file

# Give each register the scan flop that the start database holds
set scan_enable [[$block findBTerm scan_en] getNet]
proc replace_flop {inst scan_master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set pins [dict create]
  foreach pin {D CLK QN} {
    dict set pins $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "$name.plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $pins {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $::scan_enable
  odb::dbInst_destroy $inst
}

set swapped 0
set new_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $start_masters $name]} {
    lappend new_flops $name
    continue
  }
  if {[$master findMTerm QN] eq "NULL"} {
    error "register $name has no QN output, unlike its scan flop"
  }
  replace_flop $inst [$db findMaster [dict get $start_masters $name]]
  incr swapped
}
dict for {name master} $start_masters {
  if {[$block findInst $name] eq "NULL"} {
    error "scan flop $name of the start database is not in the changed netlist"
  }
}
puts "scan flops $swapped as in the start database, new registers [llength $new_flops]"
foreach name $new_flops {
  puts "new register $name"
}

# Link the chains as the start database has them
proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName].scan_qn"]
    $iterm connect $net
  }
  return $net
}

set chains [dict create]
set file [open $start_dir/scan_chains_cts.txt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> chain clock count]} {
    dict set chains $chain {}
  } elseif {[string trim $line] ne ""} {
    dict lappend chains $chain [$block findInst [string trim $line]]
  }
}
close $file

dict for {chain flops} $chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
  }

  # Drive scan_out from the chain's last flop in place of the tie cell
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  set tie [$tied getFirstOutput]
  $port disconnect
  $port connect $net
  if {$tie ne "NULL" && [llength [$tied getITerms]] == 1} {
    set tie_inst [$tie getInst]
    $tie disconnect
    odb::dbInst_destroy $tie_inst
  }
  if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
    odb::dbNet_destroy $tied
  }
}
puts "scan chains [dict size $chains] linked as in the start database"

# Put the test enable of every clock gate on scan_en
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm GCLK] eq "NULL" || [$master findMTerm SE] eq "NULL"} {
    continue
  }
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne $scan_enable} {
    $enable disconnect
    $enable connect $scan_enable
  }
  incr gates
}
puts "clock gates $gates on scan_en"

write_verilog $pnr_dir/eco_target.v
puts "wrote $pnr_dir/eco_target.v"
