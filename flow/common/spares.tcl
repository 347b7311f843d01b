# Spare cell groups, after global placement and ahead of the clock tree
#
# A later fix in metal only connects these cells and nothing else, so each region of likely change
# gets groups at free sites near its logic. Gate inputs are tied to the group's TIELO and their
# outputs stay open. Gates and ties are dont_touch, so repair neither sizes nor removes them. The
# flops are left free for the tree builder, which balances their clock pins with the registers they
# sit among, because their clock net is that of the nearest register of the region.
# Settings: spare_group (cell name and master of each member), spare_regions (name, instance
# patterns and an optional side), spare_cells_per_group, spare_region_cells (a denser share for some
# regions), spare_ungated_regions and spare_reach_um.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc spare_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc spare_is_register {inst} {
    regexp {^(SDFH|DFF|DHL|DLL)} [[$inst getMaster] getName]
}

# Region of each placed cell, by its hierarchical name
# A region lists glob patterns of instance names; the first region that matches takes the cell. A
# region with a side (north or south) takes only cells on that side of the core's middle. A region
# marked channel has two SRAMs of its own, and one of its groups goes into the channel between them.
set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set region_cells {}
foreach {region patterns side} $spare_regions {
    dict set region_cells $region {}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [$inst getName]
    lassign [spare_centre $inst] x y
    foreach {region patterns side} $spare_regions {
        if {$side eq "north" && $y < $middle_y} continue
        if {$side eq "south" && $y >= $middle_y} continue
        set hit 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set hit 1; break }
        }
        if {$hit} {
            dict lappend region_cells $region $inst
            break
        }
    }
}

# Cluster centres
# k-means from seeds spread along the region's longer side, so that a region with several groups
# gets them where its cells are densest rather than all at its centre of mass. A fixed centre, if
# given, takes the first group and stays where it is.
proc spare_centres {insts count {fixed {}}} {
    set points {}
    foreach inst $insts { lappend points [spare_centre $inst] }
    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    set span_x [expr {[lindex $xs end] - [lindex $xs 0]}]
    set span_y [expr {[lindex $ys end] - [lindex $ys 0]}]
    set axis [expr {$span_x >= $span_y ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set centres {}
    for {set k 0} {$k < $count} {incr k} {
        lappend centres [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]]
    }
    if {$fixed ne ""} { lset centres 0 $fixed }
    for {set round 0} {$round < 12} {incr round} {
        set sums [lrepeat $count {0.0 0.0 0}]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance Inf
            for {set k 0} {$k < $count} {incr k} {
                lassign [lindex $centres $k] cx cy
                set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
                if {$distance < $best_distance} { set best $k; set best_distance $distance }
            }
            lassign [lindex $sums $best] sx sy n
            lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [incr n]]
        }
        for {set k [expr {$fixed eq "" ? 0 : 1}]} {$k < $count} {incr k} {
            lassign [lindex $sums $k] sx sy n
            if {$n > 0} { lset centres $k [list [expr {$sx / $n}] [expr {$sy / $n}]] }
        }
    }
    return $centres
}

# Keep-outs: macros and partitions with their halo, and the core's edge
set keepouts {}
set halo [expr {round(1.08 * $units)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc spare_clear_point {x y keepouts core} {
    set margin [expr {4 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set x [expr {max([$core xMin] + $margin, min([$core xMax] - $margin, $x))}]
    set y [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, $y))}]
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        # Out of the box by the shortest way
        set moves [list [list [expr {$x0 - $margin}] $y [expr {$x - $x0}]] [list [expr {$x1 + $margin}] $y [expr {$x1 - $x}]] \
            [list $x [expr {$y0 - $margin}] [expr {$y - $y0}]] [list $x [expr {$y1 + $margin}] [expr {$y1 - $y}]]]
        lassign [lindex [lsort -real -index 2 $moves] 0] x y
    }
    list $x $y
}

# Ungated clock: a net whose driver chain to a clock port passes no clock gate
proc spare_gated_by {net} {
    set seen 0
    while {$net ne "NULL" && [incr seen] < 64} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return [$inst getName] }
        set input "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm; break }
        }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Registers that a spare flop can take its clock from
# A spare flop is clocked like the registers it sits among, whatever their region, so the nearest
# register of the whole level gives it its clock. A region that must be ungated takes its own.
set all_registers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [spare_is_register $inst] && [[$inst findITerm CLK] getNet] ne "NULL"} {
        lappend all_registers $inst
    }
}

# Channel between a region's two SRAMs, as a box
proc spare_channel {patterns} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                set box [$inst getBBox]
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                break
            }
        }
    }
    if {[llength $boxes] != 2} {
        error "spares: a channel needs two SRAMs, found [llength $boxes] for $patterns"
    }
    lassign [lsort -integer -index 0 $boxes] west east
    list [lindex $west 2] [expr {max([lindex $west 1], [lindex $east 1])}] [lindex $east 0] \
        [expr {min([lindex $west 3], [lindex $east 3])}]
}

# Free sites, row by row
# Spares go into gaps that placement left, nearest first, so that no placed cell has to move for
# them and the placement's timing stays as it was.
set gaps {}
set row_orient {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend gaps [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orient [$box yMin] [$row getOrient]
}
set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
dict for {y spans} $gaps {
    set free {}
    set cells [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span x0 x1
        set x $x0
        foreach cell $cells {
            lassign $cell c0 c1
            if {$c1 <= $x || $c0 >= $x1} continue
            if {$c0 > $x} { lappend free [list $x $c0] }
            set x [expr {max($x, $c1)}]
        }
        if {$x < $x1} { lappend free [list $x $x1] }
    }
    dict set gaps $y $free
}
set row_ys [lsort -integer [dict keys $gaps]]

proc spare_site {width x y} {
    global gaps row_ys site_dbu
    set best ""
    foreach row_y $row_ys {
        set dy [expr {abs($row_y - $y)}]
        if {$best ne "" && $dy >= [lindex $best 0]} continue
        set index 0
        foreach gap [dict get $gaps $row_y] {
            lassign $gap g0 g1
            if {$g1 - $g0 >= $width} {
                set left [expr {max($g0, min($g1 - $width, round($x / double($site_dbu)) * $site_dbu))}]
                set left [expr {$g0 + int(ceil(($left - $g0) / double($site_dbu))) * $site_dbu}]
                if {$left + $width <= $g1} {
                    set distance [expr {abs($left - $x) + $dy}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $row_y $index $left]
                    }
                }
            }
            incr index
        }
    }
    if {$best eq ""} { error "spares: no free site of width $width" }
    lassign $best distance row_y index left
    lassign [lindex [dict get $gaps $row_y] $index] g0 g1
    set pieces {}
    if {$left > $g0} { lappend pieces [list $g0 $left] }
    if {$left + $width < $g1} { lappend pieces [list [expr {$left + $width}] $g1] }
    dict set gaps $row_y [lreplace [dict get $gaps $row_y] $index $index {*}$pieces]
    list $left $row_y
}

# Groups
set db [ord::get_db]
set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
set spare_report {}
set group_count 0
foreach {region patterns side} $spare_regions {
    set insts [dict get $region_cells $region]
    if {[llength $insts] == 0} {
        error "spares: region $region has no cells"
    }
    set registers [lmap inst $insts {expr {[spare_is_register $inst] ? $inst : [continue]}}]
    if {[llength $registers] == 0} {
        error "spares: region $region has no registers, so its spare flops have no clock"
    }
    set per_group [expr {[dict exists $spare_region_cells $region] ? [dict get $spare_region_cells $region] : $spare_cells_per_group}]
    set count [expr {max(1, round([llength $insts] / double($per_group)))}]
    set fixed {}
    if {$side eq "channel"} {
        lassign [spare_channel $patterns] x0 y0 x1 y1
        set inside [lmap inst $insts {
            lassign [spare_centre $inst] x y
            expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 ? [list $x $y] : [continue]}
        }]
        # Placement can leave a channel empty, since the pairs lean towards the compare engine; the
        # group then takes the channel's centre and the clock of the region's nearest register.
        if {[llength $inside] == 0} {
            set fixed [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
        } else {
            set fixed [list [expr {[tcl::mathop::+ {*}[lmap point $inside {lindex $point 0}]] / [llength $inside]}] \
                [expr {[tcl::mathop::+ {*}[lmap point $inside {lindex $point 1}]] / [llength $inside]}]]
        }
    }
    set index 0
    foreach centre [spare_centres $insts $count $fixed] {
        lassign [spare_clear_point {*}$centre $keepouts $core] x y
        set own [expr {$region in $spare_ungated_regions || ($index == 0 && $fixed ne "")}]
        set candidates [expr {$own ? $registers : $all_registers}]

        # Clock of the nearest register
        set nearest ""
        set nearest_distance Inf
        foreach register $candidates {
            lassign [spare_centre $register] rx ry
            set distance [expr {hypot($rx - $x, $ry - $y)}]
            if {$distance < $nearest_distance} { set nearest $register; set nearest_distance $distance }
        }
        set clock [[$nearest findITerm CLK] getNet]
        if {$clock eq "NULL"} {
            error "spares: register [$nearest getName] of region $region has no clock net"
        }
        set gate [spare_gated_by $clock]
        if {$region in $spare_ungated_regions} {
            if {$gate ne ""} {
                error "spares: region $region must be ungated, but [$nearest getName] is behind $gate"
            }
            set closest [expr {min([expr {[info exists closest] ? $closest : Inf}], $nearest_distance / $units)}]
        }

        # Cells on the free sites nearest to the centre
        set prefix spare_${region}_${index}
        set tie [odb::dbNet_create $block ${prefix}_tie]
        set members {}
        foreach {cell master_name} $spare_group {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spares: no master $master_name"
            }
            set inst [odb::dbInst_create $block $master ${prefix}_$cell]
            lassign [spare_site [$master getWidth] $x $y] left row_y
            $inst setOrient [dict get $row_orient $row_y]
            $inst setLocation $left $row_y
            $inst setPlacementStatus PLACED
            lappend members $inst
        }
        foreach inst $members {
            set flop [string match SDFH* [[$inst getMaster] getName]]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {$flop && [[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock
                } else {
                    $iterm connect $tie
                }
            }
            if {[string match TIELO* [[$inst getMaster] getName]]} {
                [$inst findITerm L] connect $tie
            }
            if {!$flop} {
                $inst setDoNotTouch 1
            }
        }
        $tie setDoNotTouch 1
        lappend spare_report [list $region $index [expr {$x / $units}] [expr {$y / $units}] [llength $insts] \
            [$clock getName] [expr {$gate eq "" ? "ungated" : $gate}] [expr {$nearest_distance / $units}]]
        incr index
        incr group_count
    }
    if {$region in $spare_ungated_regions} {
        if {$closest > $spare_reach_um} {
            error [format "spares: the nearest group of region %s is %.1f um from the region's registers, more than %.0f um" \
                $region $closest $spare_reach_um]
        }
        unset closest
    }
}

detailed_placement
optimize_mirroring

# Report
set moved_worst 0.0
set spare_file [file join $::env(FLOW_REPORTS) spares.rpt]
file mkdir $::env(FLOW_REPORTS)
set out [open $spare_file w]
puts $out [format "%-10s %5s %8s %8s %7s %9s  %-30s %s" region group x_um y_um cells reach_um clock gate]
foreach entry $spare_report {
    lassign $entry region index x y cells clock gate reach
    foreach {cell master_name} $spare_group {
        lassign [spare_centre [$block findInst spare_${region}_${index}_$cell]] px py
        set moved_worst [expr {max($moved_worst, hypot($px / $units - $x, $py / $units - $y))}]
    }
    lassign [spare_centre [$block findInst spare_${region}_${index}_sdfh0]] px py
    puts $out [format "%-10s %5d %8.1f %8.1f %7d %9.1f  %-30s %s" $region $index [expr {$px / $units}] [expr {$py / $units}] \
        $cells $reach $clock $gate]
}
close $out
puts [format "spares: %d groups of %d cells, placed up to %.1f um from their centres" \
    $group_count [expr {[llength $spare_group] / 2}] $moved_worst]
