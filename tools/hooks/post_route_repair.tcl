# Routed timing repair of the layout tool

# Repair setup and hold on extracted wires, route the changed nets again and
# take back rounds that lose.
repair_routed_timing -rounds 3 -setup_margin 5 -hold_margin 5 \
  -extract_args [list -ext_model_file $::rcx_rules] \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
