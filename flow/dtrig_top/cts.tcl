# Top clock trees below the trunk, leaf trees brought level with the partitions, then setup and
# hold repair against the propagated clocks

source $::env(FLOW_DIR)/common/read_corners.tcl
source $::env(FLOW_DIR)/dtrig_top/settings.tcl
set_wire_rc -signal -layer $signal_wire_layer
source $::env(FLOW_DIR)/common/constraints.tcl
source $::env(FLOW_DIR)/common/checks.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(FLOW_REPORTS)
file mkdir $reports

# Port buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer
detailed_placement

# Leaf branches
# Each gate's output, the ungated branch of the trunk and the ring clock root get a tree. The
# trunk above them is built already and stays as it is, and so does each partition gate's single
# wire to its partition pin.
set leaf_nets {}
foreach inst [$block getInsts] {
    if {[regexp {^u_gate_(pair\d|compare)\.u_icg$} [$inst getName]]} {
        lappend leaf_nets [[$inst findITerm GCLK] getNet]
    }
}
lappend leaf_nets [$block findNet trunk_free_clk]
lappend leaf_nets [[[$block findInst u_mux_ring.u_mux] findITerm Y] getNet]

# Sinks of each branch, kept to judge the branches after the tree
set branch_sinks {}
foreach net $leaf_nets {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    dict set branch_sinks [$net getName] $sinks
}

# Estimates from the extraction rules
# Without them the trunk's wires were priced about 20% slow against extraction, and every branch
# was levelled to a target about 65 ps later than the routed partition pins.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [lmap net $leaf_nets {$net getName}] -buf_list $clock_buffers \
    -root_buf $clock_root_buffer -max_skew $clock_max_skew -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
set_propagated_clock [all_clocks]

set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Branch arrivals at SS
proc arrival {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        error "cts: no pin $pin_name"
    }
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || ![string is double $value]} {
        error "cts: no arrival at $pin_name"
    }
    return $value
}

proc register_sinks {sinks} {
    lsearch -all -inline -regexp $sinks {/CLK$}
}

proc branch_mean {sinks} {
    set total 0.0
    set count 0
    foreach pin [register_sinks $sinks] {
        set total [expr {$total + [arrival $pin]}]
        incr count
    }
    expr {$count ? $total / $count : 0.0}
}

# Leaf flops of the top are brought to the partitions' mean flop arrival, which is the partition
# pin's arrival plus the partition's own mean latency.
set pin_total 0.0
for {set port 0} {$port < 8} {incr port} {
    set pin_total [expr {$pin_total + [arrival u_port$port/core_clk]}]
}
set core_target [expr {$pin_total / 8 + $port_internal_latency}]

# A delay buffer goes between a branch's driver and its tree, one at a time, until the branch's
# mean arrival is within half a buffer of the target.
proc delay_branch {net_name count} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::branch_delay_cell]
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    set driver_inst [$driver getInst]
    set location [$driver_inst getLocation]
    set kept [$driver_inst isDoNotTouch]
    $driver_inst setDoNotTouch 0
    $driver disconnect
    set feed [odb::dbNet_create $block ${net_name}_delay_${count}_in]
    $feed setSigType CLOCK
    $driver connect $feed
    $driver_inst setDoNotTouch $kept
    set buffer [odb::dbInst_create $block $master ${net_name}_delay_$count]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
}

set ring_net [lindex [lmap net $leaf_nets {$net getName}] end]

# A gate whose tree came out later than the target, because global placement spread its registers
# wide, is fed from an earlier point of the trunk through a buffer of its own at that point, which
# drives the long wire to the gate, and the levelling below then brings it back to the target. The
# points are tried latest first among those that an estimate of the long wire's delay puts early
# enough with a margin in hand. The estimate is linear in the wire's length and falls short on the
# longest wires (45 ps on 215 um from the root), so each feed is timed once built and kept only if
# the gate's clock arrives as early as the branch needs; otherwise it is taken out again.
set trunk_points {}
foreach inst [$block getInsts] {
    if {[regexp {^trunk_(root|west_repeater|centre|half_\w+|column_\d+)$} [$inst getName]]} {
        dict set trunk_points [$inst getName] [arrival [$inst getName]/Y]
    }
}
set early_feeds 0
dict for {net_name sinks} $branch_sinks {
    if {$net_name eq $ring_net} continue
    set late [expr {[branch_mean $sinks] - $core_target}]
    if {$late <= $branch_delay_step / 2} continue
    set gate [[[$block findNet $net_name] getFirstOutput] getInst]
    set gate_name [$gate getName]
    set clock_pin [$gate findITerm CLK]
    set trunk_net [$clock_pin getNet]
    set gate_arrival [arrival $gate_name/CLK]
    set needed [expr {$gate_arrival - $late - $early_feed_margin}]
    set candidates {}
    lassign [$gate getLocation] gate_x gate_y
    dict for {point point_arrival} $trunk_points {
        lassign [[$block findInst $point] getLocation] point_x point_y
        set distance [expr {(abs($point_x - $gate_x) + abs($point_y - $gate_y)) / double([$block getDbUnitsPerMicron])}]
        set expected [expr {$point_arrival + $early_feed_wire * $distance}]
        if {$expected <= $needed} {
            lappend candidates [list $expected $point]
        }
    }
    set chosen ""
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate expected point
        set kept [$gate isDoNotTouch]
        $gate setDoNotTouch 0
        $clock_pin disconnect
        set feed [odb::dbNet_create $block trunk_feed_${early_feeds}_clk]
        $feed setSigType CLOCK
        $clock_pin connect $feed
        set buffer [odb::dbInst_create $block [$db findMaster $trunk_buffer] trunk_feed_$early_feeds]
        [$buffer findITerm A] connect [[[$block findInst $point] findITerm Y] getNet]
        [$buffer findITerm Y] connect $feed
        $buffer setLocation {*}[[$block findInst $point] getLocation]
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        estimate_parasitics -placement
        set measured [arrival $gate_name/CLK]
        if {$measured <= $gate_arrival - $late} {
            $gate setDoNotTouch $kept
            set chosen $point
            incr early_feeds
            puts [format "cts: gate %s fed from %s (%.1f ps estimated, %.1f ps timed), its branch was %.1f ps late" \
                $gate_name $point $expected $measured $late]
            break
        }
        puts [format "cts: gate %s not fed from %s: %.1f ps estimated, %.1f ps timed, %.1f ps needed" \
            $gate_name $point $expected $measured [expr {$gate_arrival - $late}]]
        $buffer setDoNotTouch 0
        odb::dbInst_destroy $buffer
        $clock_pin disconnect
        odb::dbNet_destroy $feed
        $clock_pin connect $trunk_net
        $gate setDoNotTouch $kept
        estimate_parasitics -placement
    }
    if {$chosen eq ""} {
        puts [format "cts: no trunk point is early enough for %s, whose branch is %.1f ps late" $gate_name $late]
    }
}

dict for {net_name sinks} $branch_sinks {
    if {$net_name eq $ring_net} continue
    for {set count 0} {$count < $branch_delay_limit} {incr count} {
        set mean [branch_mean $sinks]
        if {$mean >= $core_target - $branch_delay_step / 2} break
        delay_branch $net_name $count
        estimate_parasitics -placement
    }
    puts [format "cts: branch %s, %d delay buffers, mean flop arrival %.1f ps against %.1f ps" \
        $net_name $count [branch_mean $sinks] $core_target]
}
detailed_placement

# Trunk and branch report
set report [open $reports/trunk_arrivals.rpt w]
puts $report [format "%-36s %9s %9s %9s" point min_ps mean_ps max_ps]
foreach inst [lsort [lmap inst [$block getInsts] {$inst getName}]] {
    if {[regexp {^u_gate_.*\.u_icg$} $inst]} {
        set value [arrival $inst/CLK]
        puts $report [format "%-36s %9.1f %9.1f %9.1f" $inst/CLK $value $value $value]
    }
}
for {set port 0} {$port < 8} {incr port} {
    set value [arrival u_port$port/core_clk]
    puts $report [format "%-36s %9.1f %9.1f %9.1f" u_port$port/core_clk $value $value $value]
}
dict for {net_name sinks} $branch_sinks {
    set values [lmap pin [register_sinks $sinks] {arrival $pin}]
    set rams [lsearch -all -inline -regexp $sinks {u_ram/}]
    set values [lsort -real $values]
    puts $report [format "%-36s %9.1f %9.1f %9.1f  (%d registers)" "branch $net_name" [lindex $values 0] \
        [branch_mean $sinks] [lindex $values end] [llength $values]]
    foreach ram $rams {
        puts $report [format "%-36s %9.1f" "  SRAM $ram" [arrival $ram]]
    }
}
close $report

report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_worst_slack -max -digits 1 > $reports/cts_before_repair.rpt
report_worst_slack -min -digits 1 >> $reports/cts_before_repair.rpt

# Setup repair takes out no buffers, so that the port and chain head buffers stay.
guard_hold
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -skip_buffer_removal
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
check_constrained
check_slvt_share

estimate_parasitics -placement
source $::env(FLOW_DIR)/common/timing_reports.tcl
write_timing_reports $reports cts

write_db $::env(FLOW_OUTPUT_DB)
