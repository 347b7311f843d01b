# Holds the placed top to its floorplan: macro places and orientations, channels, pin sides,
# layers and utilization. Runs in a layout session on the placed database.

read_db $::env(FLOW_INPUT_DB)
source $::env(FLOW_DIR)/dtrig_top/settings.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set faults {}

# The plan
set plan {
    port_channel_max 10.0
    pair_channel 16.0
    max_routing_layer M7
    supply_pin_layer M9
    port_orientations {north R0 south MX}
    west_ports {core_clk ring_* core_rst_n scan_* test_mode}
    east_ports {tbase* trig_*}
    port_edge_ports {ppi%_* lnk_clk% lnk_rst_n%}
}
dict for {name planned} $plan {
    if {[set $name] ne $planned} {
        lappend faults "settings: $name is [set $name], the plan has $planned"
        puts "fault: settings: $name is [set $name], the plan has $planned"
    }
}

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDefUnits])}
}

proc fault {text} {
    lappend ::faults $text
    puts "fault: $text"
}

# The x of the macro edge that carries its signal pins
proc pin_edge {inst} {
    set xs {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
        }
    }
    set box [$inst getBBox]
    set mean [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    if {abs($mean - [$box xMin]) < abs($mean - [$box xMax])} {
        return [list west [$box xMin]]
    }
    return [list east [$box xMax]]
}

# Partitions
set partitions {}
set pairs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp {u_port(\d+)$} [$inst getName] -> index]} {
        dict set partitions $index $inst
    } elseif {[regexp {(?:^|\W)u_pair(\d+)\W} [$inst getName] -> index]} {
        dict lappend pairs $index $inst
    }
}
if {[dict size $partitions] != 8 || [dict size $pairs] != 8} {
    fault "found [dict size $partitions] partitions and [dict size $pairs] bank pairs"
}

dict for {index inst} $partitions {
    set box [$inst getBBox]
    set side [expr {$index < 4 ? "north" : "south"}]
    if {[$inst getOrient] ne [dict get $port_orientations $side]} {
        fault "[$inst getName] is [$inst getOrient], planned [dict get $port_orientations $side]"
    }
    if {$side eq "north"} {
        set margin [um [expr {[$die yMax] - [$box yMax]}]]
    } else {
        set margin [um [expr {[$box yMin] - [$die yMin]}]]
    }
    if {$margin > $edge_margin + $row_height} {
        fault [format "%s stands %.2f um from the %s die edge" [$inst getName] $margin $side]
    }
}

# Channels between partitions of one row
foreach row {{0 1 2 3} {4 5 6 7}} {
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
        set channel [um [expr {[[[dict get $partitions $right] getBBox] xMin] - [[[dict get $partitions $left] getBBox] xMax]}]]
        if {$channel > $port_channel_max + 0.001 || $channel < 0} {
            fault [format "channel between u_port%d and u_port%d is %.2f um" $left $right $channel]
        }
    }
}

# Bank pairs: the two SRAMs face each other across the pair channel, below or above their partition
dict for {index srams} $pairs {
    lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams] west east
    lassign [pin_edge $west] west_side west_x
    lassign [pin_edge $east] east_side east_x
    set channel [um [expr {$east_x - $west_x}]]
    if {$west_side ne "east" || $east_side ne "west" || abs($channel - $pair_channel) > 0.1} {
        fault [format "bank pair %d: pins on the %s and %s edges, %.2f um apart" $index $west_side $east_side $channel]
    }
    set port [dict get $partitions [expr {$index % 4}]]
    set column [list [[$port getBBox] xMin] [[$port getBBox] xMax]]
    if {[[$west getBBox] xMax] < [lindex $column 0] || [[$east getBBox] xMin] > [lindex $column 1]} {
        fault "bank pair $index lies outside the column of u_port[expr {$index % 4}]"
    }
}

# Pins
proc pin_side {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box yMax] >= [$die yMax]} { return top }
    return inside
}

set top_layer_number [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side [pin_side $bterm]
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    if {[$layer getRoutingLevel] > $top_layer_number} {
        fault "pin $name is on [$layer getName]"
    }
    if {[regexp {^(?:ppi(\d)_|lnk_clk(\d)$|lnk_rst_n(\d)$)} $name -> a b c]} {
        set index "$a$b$c"
        set want [expr {$index < 4 ? "top" : "bottom"}]
        set port_box [[dict get $partitions $index] getBBox]
        set x [[$bterm getBBox] xCenter]
        if {$side ne $want || $x < [$port_box xMin] || $x > [$port_box xMax]} {
            fault "pin $name is on the $side edge at x = [um $x], planned $want over u_port$index"
        }
        continue
    }
    foreach {want patterns} [list left $west_ports right $east_ports] {
        foreach pattern $patterns {
            if {[string match $pattern $name] && $side ne $want} {
                fault "pin $name is on the $side edge, planned $want"
            }
        }
    }
}

# Wires above the top signal layer belong to the supply grid only
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach layer [lsort -unique [lmap shape [$wire getShapes] {[$shape getTechLayer] getName}]] {
        set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
        if {$level > $top_layer_number} {
            fault "net [$net getName] is routed on $layer"
        }
    }
}

# Cells stay out of the partition channels and the macro halos
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu) - 1}]
    lappend keepouts [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
set cell_area 0.0
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + [um [$box dx]] * [um [$box dy]]}]
    foreach {x0 y0 x1 y1} $keepouts {
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr intruders
            break
        }
    }
}
if {$intruders} {
    fault "$intruders cells lie in a macro halo"
}

# Utilization of the rows
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set utilization [expr {100 * $cell_area / $row_area}]
puts [format "floorplan check: die %.2f x %.2f um, cells %.0f um2 on %.0f um2 of rows, utilization %.1f%%" \
    [um [$die dx]] [um [$die dy]] $cell_area $row_area $utilization]
if {$utilization > 100 * $place_density} {
    fault [format "utilization %.1f%% is over the placement density %.0f%%" $utilization [expr {100 * $place_density}]]
}

if {[llength $faults]} {
    error "floorplan check: [llength $faults] faults"
}
puts "floorplan check: pass"
