# Holdoff ECO, step 4 and 5: repair of what the ECO broke, on global routes
# Every cell of release 1.1 and every net that the ECO left alone is dont_touch here, so repair can
# only size the new cells and buffer the new and changed nets. Hold has no margin, so that an
# endpoint of release 1.1 that met hold there gets no buffer.

source $::env(FLOW_DIR)/common/read_corners.tcl
source $::env(FLOW_DIR)/$::env(FLOW_TOP)/settings.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/constraints.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/timing_reports.tcl
set reports $::env(FLOW_REPORTS)
set mode $::env(FLOW_ECO_MODE)

set block [ord::get_db_block]

# Start cells: every cell of release 1.1, as the edit step listed them
set start_file [open $::env(FLOW_START_CELLS)]
set start_cells {}
foreach name [split [read $start_file] \n] {
    if {$name ne ""} { dict set start_cells $name 1 }
}
close $start_file
# Start cells are also locked in place, because repair legalizes what it inserts as it goes.
set touched 0
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch 1
        $inst setPlacementStatus LOCKED
        incr touched
    }
}

# Nets of release 1.1 whose pins the ECO left as they were are dont_touch too
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set kept_nets 0
set snapshot [open $::env(FLOW_START_NETS)]
while {[gets $snapshot line] >= 0} {
    set net [$block findNet [lindex $line 0]]
    if {$net ne "NULL" && [net_pins $net] eq [lrange $line 1 end]} {
        $net setDoNotTouch 1
        incr kept_nets
    }
}
close $snapshot
puts "eco: $touched start cells and $kept_nets unchanged nets dont_touch"

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $reports/eco_${mode}_congestion.rpt

estimate_parasitics -global_routing
write_timing_reports $reports eco_${mode}_before_repair

set before [llength [$block getInsts]]
global_route -start_incremental
source $::env(FLOW_REPAIR_HOOK)
if {$mode eq "func"} {
    repair_design
    # Test input trees, repaired once more with their case values lifted, as in the flow
    if {[info exists test_inputs]} {
        dict for {port value} $test_inputs {
            unset_case_analysis [get_ports $port]
        }
        repair_design
        dict for {port value} $test_inputs {
            set_case_analysis $value [get_ports $port]
        }
    }
    repair_timing -setup -hold -setup_margin $setup_margin -hold_margin 0 -skip_buffer_removal
} else {
    repair_timing -hold -hold_margin 0 -skip_buffer_removal
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 0
    }
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
global_route -end_incremental
check_placement -verbose
global_connect
puts "eco: repair in $mode mode added [expr {[llength [$block getInsts]] - $before}] cells"

estimate_parasitics -global_routing
write_timing_reports $reports eco_$mode

write_db $::env(FLOW_OUTPUT_DB)
