# Holdoff ECO, step 2: the added flops into the scan chains and onto their clock branches
# Each added flop goes into the shortest chain, after that chain's nearest flop of its own branch,
# so no lockup latch is needed and the chains stay within one flop of each other's growth. Its clock
# pin goes on the nearest leaf buffer of that branch that has room.

source $::env(FLOW_DIR)/common/read_corners.tcl
source $::env(FLOW_DIR)/dtrig_top/settings.tcl
source $::env(FLOW_ECO_PATCH)

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Starting places of the new cells: the mean of the placed cells that they share nets with, taken
# again until the cells that touch only new cells have one too
set new_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        lappend new_cells $inst
    }
}
set place {}
for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $place [$neighbour getName]]} {
                    lassign [dict get $place [$neighbour getName]] x y
                } elseif {[$neighbour isPlaced]} {
                    lassign [centre_of $neighbour] x y
                } else {
                    continue
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count > 0} {
            dict set place [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
# An isolation buffer sits at the driver of the net that it isolates, so that the net of release 1.1
# gains one pin and almost no wire.
foreach inst $new_cells {
    if {![string match eco_isolation_* [$inst getName]]} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] isPlaced]} {
        dict set place [$inst getName] [centre_of [$driver getInst]]
    }
}
foreach inst $new_cells {
    if {![dict exists $place [$inst getName]]} {
        error "eco: [$inst getName] shares no net with a placed cell"
    }
}

# Chains of release 1.1
set chains {}
set length {}
set branch_of {}
set chain_in [open $::env(FLOW_CHAINS_IN)]
set header [gets $chain_in]
# Lines are split on blanks and not read as Tcl lists, so that escaped names stay as the layout has them.
while {[gets $chain_in line] >= 0} {
    if {![regexp {^(\d+)\s+(\d+)\s+(\S+)\s+([01])\s+(\S+)$} $line -> chain index clock inverted element]} {
        error "eco: unreadable line in the chain report: $line"
    }
    dict lappend chains $chain [list $clock $element]
    if {[regexp {^u_port\d+/\d+/(\d+)$} $element -> count]} {
        dict incr length $chain $count
    } elseif {![string match scan_lockup_* $element]} {
        dict incr length $chain
        dict set branch_of $element $clock
    }
}
close $chain_in

# Leaf buffers of each branch, with their loads
set leaves {}
set leaf_load {}
dict for {element branch} $branch_of {
    set net [[[$block findInst $element] findITerm CLK] getNet]
    if {![dict exists $leaf_load [$net getName]]} {
        dict lappend leaves $branch [$net getName]
        dict set leaf_load [$net getName] [llength [$net getITerms]]
    }
}
set most_loads {}
dict for {branch nets} $leaves {
    set most 0
    foreach name $nets { set most [expr {max($most, [dict get $leaf_load $name])}] }
    dict set most_loads $branch $most
}

# Added flops, in the order of their names
set added {}
foreach register [dict get $patch registers] {
    if {[dict get $register added]} { lappend added $register }
}
set added [lsort -command {apply {{a b} {string compare [dict get $a name] [dict get $b name]}}} $added]

foreach register $added {
    set inst [$block findInst [dict get $register name]]
    set name [$inst getName]
    set here [dict get $place $name]
    set peer [[$block findInst [lindex [dict get $register clock_peers] 0]] getName]
    set branch [dict get $branch_of $peer]

    # chain and place in it
    set shortest [tcl::mathfunc::min {*}[dict values $length]]
    set best ""
    dict for {chain elements} $chains {
        if {[dict get $length $chain] != $shortest} continue
        set position 0
        foreach item $elements {
            lassign $item clock element
            incr position
            if {$clock ne $branch || [string match scan_lockup_* $element] || [string match u_port* $element]} continue
            set gap [distance $here [centre_of [$block findInst $element]]]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $chain $position $element]
            }
        }
    }
    if {$best eq ""} {
        error "eco: no chain holds a flop of branch $branch"
    }
    lassign $best gap chain position previous

    # Stitch: the next element's scan input now comes from the new flop
    set elements [dict get $chains $chain]
    set next [lindex $elements $position 1]
    if {[regexp {^u_port(\d+)/(\d+)/} $next -> port part]} {
        set next_input [[$block findInst u_port$port] findITerm "scan_in\[$part\]"]
    } elseif {[string match scan_lockup_* $next]} {
        set next_input [[$block findInst $next] findITerm D]
    } else {
        set next_input [[$block findInst $next] findITerm SI]
    }
    set scan_net [$next_input getNet]
    $next_input disconnect
    [$inst findITerm SI] connect $scan_net
    set out_net [[$inst findITerm QN] getNet]
    if {$out_net eq "NULL"} {
        set out_net [odb::dbNet_create $block "${name}_QN"]
        [$inst findITerm QN] connect $out_net
    }
    $next_input connect $out_net
    [$inst findITerm SE] connect [[[$block findInst $previous] findITerm SE] getNet]
    dict set chains $chain [linsert $elements $position [list $branch $name]]
    dict incr length $chain
    dict set branch_of $name $branch

    # Clock: the nearest leaf of the branch below the most loads that any of its leaves has
    set best_leaf ""
    foreach net_name [dict get $leaves $branch] {
        if {[dict get $leaf_load $net_name] >= [dict get $most_loads $branch]} continue
        set driver [[[$block findNet $net_name] getFirstOutput] getInst]
        set gap [distance $here [centre_of $driver]]
        if {$best_leaf eq "" || $gap < [lindex $best_leaf 0]} {
            set best_leaf [list $gap $net_name]
        }
    }
    if {$best_leaf eq ""} {
        error "eco: branch $branch has no leaf with room"
    }
    [$inst findITerm CLK] connect [$block findNet [lindex $best_leaf 1]]
    dict incr leaf_load [lindex $best_leaf 1]
    puts [format "eco: %s into chain %d after %s (%.1f um), clock %s (%.1f um)" $name $chain $previous \
        [expr {$gap / $micron}] [lindex $best_leaf 1] [expr {[lindex $best_leaf 0] / $micron}]]
}

# The chains as they now stand, each element's polarity counted from the chain's input
set chain_out [open $::env(FLOW_REPORTS)/scan_chains.rpt w]
puts $chain_out $header
dict for {chain elements} [lsort -stride 2 -integer -index 0 $chains] {
    set inverted 0
    set index 0
    foreach item $elements {
        lassign $item clock element
        if {[regexp {^u_port\d+/\d+/(\d+)$} $element -> count]} {
            set inverted [expr {($inverted + $count) % 2}]
            set clock core_clk
        } elseif {![string match scan_lockup_* $element]} {
            set inverted [expr {!$inverted}]
        }
        puts $chain_out [format "%-6d %-6d %-22s %-9d %s" $chain $index $clock $inverted $element]
        incr index
    }
}
close $chain_out
dict for {chain count} [lsort -stride 2 -integer -index 0 $length] {
    puts "eco: chain $chain holds $count flops"
}

# Starting places for the placement step
foreach inst $new_cells {
    lassign [dict get $place [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
}

write_db $::env(FLOW_OUTPUT_DB)
