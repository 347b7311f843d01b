# Global route, and repair against the routed estimates

source $::env(FLOW_DIR)/common/read_corners.tcl
source $::env(FLOW_DIR)/$::env(FLOW_TOP)/settings.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/constraints.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/timing_reports.tcl
# Routing procedures of the router's own (tools/hooks)
source $::env(FLOW_ROUTING_HOOK)
set reports $::env(FLOW_REPORTS)

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
# Trunk nets (the top's trunk_* buffers) are routed first, on the trunk's layers and no longer than a
# little over the span of their pins, so that congestion does not lead them round (settings)
if {[info exists trunk_routing_layers]} {
    set trunk_nets 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match trunk_* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        set units [[ord::get_db_block] getDbUnitsPerMicron]
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
        route_first [get_nets [$net getName]] $trunk_routing_layers [expr {$span * $trunk_length_factor + 2.0}]
        incr trunk_nets
    }
    puts "groute: $trunk_nets trunk nets routed first on $trunk_routing_layers"
}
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
