# Detailed routing

source flow/load.tcl
source flow/corners.tcl
source flow/hooks.tcl
load_corner_checkpoint 9_groute
set_thread_count $route_threads
read_guides $pnr_dir/9_groute.guide

# Route on the tracks, M2 to M7
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $pnr_dir/10_route_drc.rpt -verbose 1 {*}$route_options
check_antennas

save_checkpoint 10_route
