# Hold in scan shift, which the functional repair does not see, on the global routes

source $::env(FLOW_DIR)/common/read_corners.tcl
source $::env(FLOW_DIR)/$::env(FLOW_TOP)/settings.tcl
source $::env(FLOW_DIR)/common/constraints.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/common/timing_reports.tcl
set reports $::env(FLOW_REPORTS)

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

estimate_parasitics -global_routing
write_timing_reports $reports scan_hold

write_guides $::env(FLOW_OUTPUT_GUIDES)
write_db $::env(FLOW_OUTPUT_DB)
