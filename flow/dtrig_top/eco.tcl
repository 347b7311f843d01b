# Routed timing repair of the top: repair on the extracted parasitics of the routed layout, route
# and extract again, and keep a round only where it gains

source $::env(FLOW_DIR)/common/read_corners.tcl
source $::env(FLOW_DIR)/dtrig_top/settings.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/constraints.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/timing_reports.tcl
set reports $::env(FLOW_REPORTS)

# Repair settings and routing procedures of the router's own (tools/hooks)
source $::env(FLOW_REPAIR_HOOK)
source $::env(FLOW_ROUTING_HOOK)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# Global route prices a leaf's wire to an SRAM clock pin well above its routed value, so hold repair
# there pads SRAM inputs that the routed clock does not need padded, and those paths can miss setup
# after routing. This stage repairs against the extraction of the routed layout.
repair_routed $eco_setup_margin $eco_hold_margin [list -ext_model_file $platform/rcx_patterns.rules] \
    [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]
check_placement -verbose
global_connect

write_timing_reports $reports eco
write_db $::env(FLOW_OUTPUT_DB)
