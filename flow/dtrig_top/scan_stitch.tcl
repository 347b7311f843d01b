# Top scan chains: chain N takes a share of the top's own flops, then bank pair N's, then the four
# chains of partition N

source $::env(FLOW_DIR)/common/read_corners.tcl
source $::env(FLOW_DIR)/dtrig_top/settings.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set lockup_master [$db findMaster $scan_lockup_cell]
set buffer_master [$db findMaster $scan_input_buffer]

# Spare flops
# A spare's scan input is tied until a fix puts it into a chain, so it is known by that connection
# and not by its name, which a used spare keeps.
proc tied_scan_input {inst} {
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_named {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

proc glob_quote {text} {
    return [string map {\\ \\\\ * \\* ? \\? [ \\[ ] \\]} $text]
}

# Flops by branch
# Before the tree is built, each flop's clock net is its branch: a gate's output, the ungated
# branch of the trunk or the ring clock root.
set flops {}
set branch_of {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[tied_scan_input $inst]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        error "scan: [$inst getName] has no clock"
    }
    dict set flops [$inst getName] $inst
    dict set branch_of [$inst getName] [$net getName]
}

# Units: a synchronizer's first stage is followed by its second, so that its output feeds no other flop
set units {}
dict for {name inst} $flops {
    if {[regexp {^(.*\.)stage2\$} $name]} continue
    set members [list $name]
    if {[regexp {^(.*\.)stage1\$} $name -> prefix]} {
        lappend members {*}[dict keys $flops "[glob_quote $prefix]stage2\$*"]
    }
    lappend units $members
}
dict for {name inst} $flops {
    if {[regexp {^(.*\.)stage2\$} $name -> prefix] && [llength [dict keys $flops "[glob_quote $prefix]stage1\$*"]] == 0} {
        lappend units [list $name]
    }
}

# Pair N's flops go to chain N; the rest are cut west to east into eight slices, which go to the
# chains in the order of the columns they lie in.
set pair_gates {}
for {set pair 0} {$pair < 8} {incr pair} {
    set gate [$block findInst u_gate_pair$pair.u_icg]
    dict set pair_gates [[[$gate findITerm GCLK] getNet] getName] $pair
}
set chain_of_slice {0 4 1 5 2 6 3 7}
set pair_units [lrepeat 8 {}]
set shared {}
foreach members $units {
    set branch [dict get $branch_of [lindex $members 0]]
    lassign [centre_of [dict get $flops [lindex $members 0]]] x y
    if {[dict exists $pair_gates $branch]} {
        set pair [dict get $pair_gates $branch]
        lset pair_units $pair [concat [lindex $pair_units $pair] [list [list $x $y $members]]]
    } else {
        lappend shared [list $x $y $members]
    }
}
set shared [lsort -integer -index 0 $shared]
set shared_count 0
foreach item $shared { incr shared_count [llength [lindex $item 2]] }
set shared_units [lrepeat 8 {}]
set taken 0
foreach item $shared {
    set slice [expr {min(7, $taken * 8 / $shared_count)}]
    set chain [lindex $chain_of_slice $slice]
    lset shared_units $chain [concat [lindex $shared_units $chain] [list $item]]
    incr taken [llength [lindex $item 2]]
}

# Order inside a group: row bands in alternating direction
set band [expr {round($scan_band_um * [$block getDbUnitsPerMicron])}]
proc serpentine {items band} {
    set keyed {}
    foreach item $items {
        lassign $item x y members
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $members]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order {*}[lindex $item 2]
    }
    return $order
}

# Shared flops are grouped by branch, so that a chain changes branch as seldom as it can
proc by_branch {items branch_of band} {
    set groups {}
    foreach item $items {
        dict lappend groups [dict get $branch_of [lindex $item 2 0]] $item
    }
    set order {}
    foreach branch [lsort [dict keys $groups]] {
        lappend order {*}[serpentine [dict get $groups $branch] $band]
    }
    return $order
}

# The partition's own chains, with their lengths from its chain report
set port_chain_length {}
set report_in [open $::env(FLOW_PORT_CHAINS)]
gets $report_in
while {[gets $report_in line] >= 0} {
    if {[llength $line] != 5} {
        error "scan: unreadable line in the partition's chain report: $line"
    }
    lassign $line chain index clock inverted element
    if {![string match scan_lockup_* $element]} {
        dict incr port_chain_length $chain
    }
}
close $report_in
if {[dict size $port_chain_length] != $port_scan_chains} {
    error "scan: the partition's report has [dict size $port_chain_length] chains, expected $port_scan_chains"
}

# Stitching
set latches 0
set previous_net ""
set previous_clock ""
set previous_branch ""
set report [open $::env(FLOW_REPORTS)/scan_chains.rpt w]
puts $report [format "%-6s %-6s %-22s %-9s %s" chain index clock inverted element]

proc add_lockup {chain clock_net location} {
    global block lockup_master latches previous_net report index inverted
    set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$latches"]
    [$latch findITerm D] connect $previous_net
    [$latch findITerm CLK] connect $clock_net
    set previous_net [net_named "scan_lockup_${chain}_${latches}_q"]
    [$latch findITerm Q] connect $previous_net
    lassign $location x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    puts $report [format "%-6d %-6d %-22s %-9d %s" $chain $index [$clock_net getName] $inverted [$latch getName]]
    incr latches
    incr index
}

for {set chain 0} {$chain < 8} {incr chain} {
    set order [concat [by_branch [lindex $shared_units $chain] $branch_of $band] \
                      [serpentine [lindex $pair_units $chain] $band]]
    set port [$block findInst u_port$chain]

    # Input buffer at the chain head
    set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$in_net eq "NULL"} {
        set in_net [net_named "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $in_net
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $in_net
    set previous_net [net_named "scan_chain_${chain}_0"]
    [$buffer findITerm Y] connect $previous_net
    lassign [centre_of [dict get $flops [lindex $order 0]]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set index 0
    set inverted 0
    set previous_branch [dict get $branch_of [lindex $order 0]]
    set previous_clock ""
    foreach name $order {
        set inst [dict get $flops $name]
        set branch [dict get $branch_of $name]
        if {$branch ne $previous_branch} {
            # Lockup latch on the leaving flop's clock, open while that clock is low
            add_lockup $chain $previous_clock [centre_of $inst]
        }
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $previous_net
        set qn [$inst findITerm QN]
        if {[$qn getNet] eq "NULL"} {
            $qn connect [net_named "scan_chain_${chain}_[expr {$index + 1}]"]
        }
        set previous_net [$qn getNet]
        set previous_clock [[$inst findITerm CLK] getNet]
        set previous_branch $branch
        set inverted [expr {!$inverted}]
        puts $report [format "%-6d %-6d %-22s %-9d %s" $chain $index $branch $inverted $name]
        incr index
    }

    # Through the partition's chains; every one of them ends on a core_clk flop
    # A latch between two of a partition's chains opens on the ungated branch, which is levelled
    # to the partition's flops. On the partition's gate it opened 180 ps before the flop that
    # feeds it and took the path's time by borrowing.
    set port_clock [$block findNet trunk_free_clk]
    for {set part 0} {$part < $port_scan_chains} {incr part} {
        set scan_in [$port findITerm "scan_in\[$part\]"]
        set pin_box [$scan_in getBBox]
        add_lockup $chain [expr {$part == 0 ? $previous_clock : $port_clock}] [list [$pin_box xMin] [$pin_box yMin]]
        set constant [$scan_in getNet]
        $scan_in disconnect
        if {$constant ne "NULL" && [llength [$constant getITerms]] == 1} {
            odb::dbInst_destroy [[$constant getFirstOutput] getInst]
            odb::dbNet_destroy $constant
        }
        $scan_in connect $previous_net
        set scan_out [$port findITerm "scan_out\[$part\]"]
        set previous_net [$scan_out getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [net_named "u_port${chain}_scan_out_$part"]
            $scan_out connect $previous_net
        }
        set length [dict get $port_chain_length $part]
        set inverted [expr {($inverted + $length) % 2}]
        puts $report [format "%-6d %-6d %-22s %-9d %s" $chain $index core_clk $inverted "u_port$chain/$part/$length"]
        incr index
    }

    # The output port keeps its buffer, now fed by the chain instead of the constant
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [$out_net getFirstOutput]
    if {$driver eq "NULL"} {
        error "scan: scan_out\[$chain\] has no driver"
    }
    set driver_input [[$driver getInst] findITerm A]
    set constant [$driver_input getNet]
    $driver_input disconnect
    $driver_input connect $previous_net
    if {$constant ne "NULL" && [llength [$constant getITerms]] == 1} {
        odb::dbInst_destroy [[$constant getFirstOutput] getInst]
        odb::dbNet_destroy $constant
    }
    puts [format "scan: chain %d holds %d top flops and %d partition chains, ends inverted %d" \
        $chain [llength $order] $port_scan_chains $inverted]
}
close $report
puts "scan: $latches lockup latches"

# Legal placement and the loads the chains add
source $::env(FLOW_DIR)/common/constraints.tcl
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

global_connect
write_db $::env(FLOW_OUTPUT_DB)
