# Metal-only change, step 3: the nets whose pins changed lose their wires, and the router routes them again

source $::env(FLOW_DIR)/common/read_corners.tcl
source $::env(FLOW_DIR)/$::env(FLOW_TOP)/settings.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/constraints.tcl
set_propagated_clock [all_clocks]
set reports $::env(FLOW_REPORTS)

set block [ord::get_db_block]

# Nets of the base with their pins
set start_nets {}
set snapshot [open $::env(FLOW_START_NETS)]
while {[gets $snapshot line] >= 0} {
    dict set start_nets [lindex $line 0] [lrange $line 1 end]
}
close $snapshot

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

set destroyed {}
set new_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr new_nets }
        continue
    }
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
        odb::dbWire_destroy $wire
        lappend destroyed $name
    }
}
set rerouted [open $reports/eco_rerouted_nets.txt w]
puts $rerouted [join [lsort $destroyed] \n]
close $rerouted
puts "eco: [llength $destroyed] nets of the base lose their wires, $new_nets new nets"

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $reports/eco_route_congestion.rpt

detailed_route -output_drc $reports/eco_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

write_db $::env(FLOW_OUTPUT_DB)
