# Global routing

source flow/load.tcl
source flow/corners.tcl
source flow/hooks.tcl
load_corner_checkpoint 8_cts
set_thread_count $route_threads

# Route on the grid of gcells
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $pnr_dir/congestion.rpt -verbose

# Repair timing on the global routes
estimate_parasitics -global_routing
report_corner_timing
run_hook pre_groute_repair
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$repair_options
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}$repair_options {*}$hold_options
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# Route again after the repairs
global_route -congestion_report_file $pnr_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_tree
report_corner_timing
report_design_area
check_antennas
write_guides $pnr_dir/9_groute.guide

save_checkpoint 9_groute
