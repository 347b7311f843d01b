# laypnr commands of the routing stages, as procedures that the layout scripts call

# A net routed first and given way last, on the given layers and no longer than max_length um;
# global_route.tcl calls it for the top's trunk nets.
proc route_first {nets layers max_length} {
    set_net_routing -layers $layers -max_length $max_length $nets
}

# Repair on the routed layout's extraction: repair, route and extract again, and keep a round only
# where it gains. eco.tcl calls it on the routed top.
proc repair_routed {setup_margin hold_margin extract_args route_args} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args $extract_args -route_args $route_args
}
