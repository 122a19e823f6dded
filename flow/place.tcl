# Global placement

source flow/load.tcl
load_checkpoint 3_pdn
set_thread_count $place_threads

# Place with timing weights on the flow's wire model
global_placement -timing_driven -density $place_density
report_design_area

save_checkpoint 4_global_place
