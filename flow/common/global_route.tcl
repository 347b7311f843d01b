# Global route, and repair against the routed estimates

source $::env(FLOW_DIR)/common/read_corners.tcl
source $::env(FLOW_DIR)/$::env(FLOW_TOP)/settings.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/constraints.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/timing_reports.tcl
set reports $::env(FLOW_REPORTS)

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
write_timing_reports $reports groute_before_repair

global_route -start_incremental
# Repair settings of the router's own (tools/hooks)
source $::env(FLOW_REPAIR_HOOK)
repair_design
# Test input trees, repaired once more with their case values lifted (settings)
if {[info exists test_inputs]} {
    dict for {port value} $test_inputs {
        unset_case_analysis [get_ports $port]
    }
    repair_design
    dict for {port value} $test_inputs {
        set_case_analysis $value [get_ports $port]
    }
}
# Setup repair takes out no buffers, so that the port buffers stay.
guard_hold
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -skip_buffer_removal
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

estimate_parasitics -global_routing
write_timing_reports $reports groute

write_db $::env(FLOW_OUTPUT_DB)
