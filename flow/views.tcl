# Hand-off views

source flow/load.tcl
source flow/corners.tcl

# Load one corner per session
# With both corners loaded, the fast model would take the slow corner's clock
# tree delays, which hides hold misses in the design that reads it.
set corner $::env(VIEW_CORNER)
set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
foreach lib $libs {
  read_liberty $lib
}
read_db $pnr_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $rc_script
set_thread_count $route_threads

# Time the extracted layout
set_extraction_rules_file $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
set view_dir $pnr_dir/views
file mkdir $view_dir
write_spef $view_dir/$top_module.spef

# Read the parasitics back, since the timer does not take them from the
# extraction itself
read_spef $view_dir/$top_module.spef
report_worst_slack -max
report_worst_slack -min

# Write the timing model of this corner
set corner_name [dict get {slow SS fast FF} $corner]
write_timing_model -library_name ${top_module}_$corner_name $view_dir/${top_module}_$corner_name.lib

# Write the corner-free views once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef $view_dir/$top_module.lef
  write_verilog $view_dir/$top_module.v
  write_sdc $view_dir/$top_module.sdc
}
puts "views of corner $corner written to $view_dir"
