# Detailed route

source $::env(FLOW_DIR)/common/read_corners.tcl
source $::env(FLOW_DIR)/$::env(FLOW_TOP)/settings.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/constraints.tcl
set_propagated_clock [all_clocks]
set reports $::env(FLOW_REPORTS)

read_guides $::env(FLOW_INPUT_GUIDES)
detailed_route -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

write_db $::env(FLOW_OUTPUT_DB)
