# Routed timing repair

# Repair on the extracted wires, route the changes and extract again, with the router's own command
set layers [split $::env(SIGNAL_LAYERS) -]
repair_routed_timing -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN) -skip_antennas \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -route_args [list -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1]]
