# Routed timing repair, fill and final views

source flow/load.tcl
source flow/corners.tcl
source flow/hooks.tcl
load_corner_checkpoint 10_route
set_thread_count $route_threads
set_extraction_rules_file $rcx_rules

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

# Write the final database, DEF, netlist and parasitics
save_checkpoint final 1
write_verilog $pnr_dir/final.v
write_spef $pnr_dir/final.spef
