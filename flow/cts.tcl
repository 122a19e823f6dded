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
