# Repair and detailed placement

source flow/load.tcl
load_checkpoint 6_slice_place
set_thread_count $place_threads

# Put a buffer at every port, so that no port pin drives or loads logic directly
# Port buffering leaves out ports under case analysis, and a part's layout
# constraints may hold scan_en at 0, so the case is lifted for the buffering
# and the constraints are read again after it.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
read_sdc $::env(SDC)

# Buffer long and high fanout nets, scan_en among them
estimate_parasitics -placement
repair_design
report_net scan_en

# Fix the SRAM clock gates of a part that has them by their macros' clock pins
if {[info exists sram_gate_master]} {
  source flow/sram_gates.tcl
  place_sram_gates
}

# Legalize the placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner with ideal clocks
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1

save_checkpoint 7_place 1
write_verilog $pnr_dir/7_place.v
