# Metal-only change, step 2: the used spare flops into the scan chains
# A used spare flop goes after the nearest chain flop on its own clock leaf (or, failing that, of its
# own branch), because the groups hold no lockup latch. Its scan enable comes from that flop's net.
# The chain report of the changed top is written from these connections.

source $::env(FLOW_DIR)/common/read_corners.tcl
source $::env(FLOW_DIR)/dtrig_top/settings.tcl

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc gap {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

# Chains of the base
set chains {}
set chain_in [open $::env(FLOW_CHAINS_IN)]
set header [gets $chain_in]
# Lines are split on blanks and not read as Tcl lists, so that escaped names stay as the layout has them.
while {[gets $chain_in line] >= 0} {
    if {![regexp {^(\d+)\s+(\d+)\s+(\S+)\s+([01])\s+(\S+)$} $line -> chain index clock inverted element]} {
        error "eco: unreadable line in the chain report: $line"
    }
    dict lappend chains $chain [list $clock $element]
}
close $chain_in

# Used spare flops: a spare scan flop whose D is no longer tied, while its scan input still is
proc driven_by_tie {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    set driver [$net getFirstOutput]
    expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}
}

set used {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[driven_by_tie [$inst findITerm SI]] && ![driven_by_tie [$inst findITerm D]]} {
        lappend used $inst
    }
}

foreach inst $used {
    set name [$inst getName]
    set here [centre_of $inst]
    set leaf [[$inst findITerm CLK] getNet]

    # The nearest chain flop on the same leaf; a synchronizer's first stage keeps its second behind it
    set best ""
    dict for {chain elements} $chains {
        set position 0
        foreach item $elements {
            lassign $item clock element
            incr position
            if {[string match scan_lockup_* $element] || [string match u_port* $element] || [string match *stage1\$* $element]} continue
            set candidate [$block findInst $element]
            if {$candidate eq "NULL" || [[$candidate findITerm CLK] getNet] ne $leaf} continue
            set distance [gap $here [centre_of $candidate]]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $chain $position $element $clock]
            }
        }
    }
    if {$best eq ""} {
        error "eco: no chain flop shares the clock leaf [$leaf getName] of $name"
    }
    lassign $best distance chain position previous branch

    # Stitch: the next element's scan input now comes from the spare
    set elements [dict get $chains $chain]
    set next [lindex $elements $position 1]
    if {[regexp {^u_port(\d+)/(\d+)/} $next -> port part]} {
        set next_input [[$block findInst u_port$port] findITerm "scan_in\[$part\]"]
    } elseif {[string match scan_lockup_* $next]} {
        set next_input [[$block findInst $next] findITerm D]
    } elseif {$next eq ""} {
        error "eco: $previous ends chain $chain"
    } else {
        set next_input [[$block findInst $next] findITerm SI]
    }
    set scan_net [$next_input getNet]
    set out_net [[$inst findITerm QN] getNet]
    $next_input disconnect
    $next_input connect $out_net
    # The spare's tie net is dont_touch, so it is released while the pins leave it
    set tie [[$inst findITerm SI] getNet]
    $tie setDoNotTouch 0
    [$inst findITerm SI] disconnect
    [$inst findITerm SE] disconnect
    $tie setDoNotTouch 1
    [$inst findITerm SI] connect $scan_net
    [$inst findITerm SE] connect [[[$block findInst $previous] findITerm SE] getNet]
    dict set chains $chain [linsert $elements $position [list $branch $name]]
    puts [format "eco: %s into chain %d after %s (%.1f um), same clock leaf %s" $name $chain $previous \
        [expr {$distance / $micron}] [$leaf getName]]
}
if {[llength $used] == 0} {
    error "eco: no used spare flop to stitch"
}

# The chains as they now stand, each element's polarity counted from the chain's input
set chain_out [open $::env(FLOW_REPORTS)/scan_chains.rpt w]
puts $chain_out $header
set length {}
dict for {chain elements} [lsort -stride 2 -integer -index 0 $chains] {
    set inverted 0
    set index 0
    foreach item $elements {
        lassign $item clock element
        if {[regexp {^u_port\d+/\d+/(\d+)$} $element -> count]} {
            set inverted [expr {($inverted + $count) % 2}]
            set clock core_clk
            dict incr length $chain $count
        } elseif {![string match scan_lockup_* $element]} {
            set inverted [expr {!$inverted}]
            dict incr length $chain
        }
        puts $chain_out [format "%-6d %-6d %-22s %-9d %s" $chain $index $clock $inverted $element]
        incr index
    }
}
close $chain_out
dict for {chain count} [lsort -stride 2 -integer -index 0 $length] {
    puts "eco: chain $chain holds $count flops"
}

write_db $::env(FLOW_OUTPUT_DB)
