# Metal-only change, step 1: spare cells take the patch's gates and register
# The patch comes from scripts/eco_spares.py. Each gate takes the nearest unused spare of its kind to
# the pins it joins, and a net of the base that the patch reads is taken at the nearest of the nets
# that carry its function (a buffer tree's nets all do). Nothing is added, removed, resized or moved.

source $::env(FLOW_DIR)/common/read_corners.tcl
source $::env(FLOW_DIR)/dtrig_top/settings.tcl
source $::env(FLOW_SPARE_PATCH)

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Names of the synthesized netlist, as the layout may hold them with escaped brackets
proc find_inst {name} {
    global block
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { set inst [$block findInst $name] }
    return $inst
}

proc find_net {name} {
    global block
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL"} { set net [$block findNet $name] }
    return $net
}

proc gap {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

proc mean {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Nets of the base with their pins, for the routing step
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

file mkdir $::env(FLOW_REPORTS)
set snapshot [open $::env(FLOW_REPORTS)/start_nets.txt w]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    puts $snapshot [concat [list [$net getName]] [net_pins $net]]
}
close $snapshot

# Unused spares, found by connection: every signal input on a tie cell's net
proc tied {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { return 0 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} { return 0 }
    }
    return 1
}

set kind_masters {NAND2 NAND2x1_ASAP7_75t_R NOR2 NOR2x1_ASAP7_75t_R INV INVx1_ASAP7_75t_R AOI22 AOI22x1_ASAP7_75t_R
    OAI22 OAI22x1_ASAP7_75t_R XOR2 XOR2x1_ASAP7_75t_R BUF BUFx2_ASAP7_75t_R FLOP SDFHx1_ASAP7_75t_R}
set free {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    dict for {kind name} $kind_masters {
        if {$master eq $name && [tied $inst]} {
            dict lappend free $kind $inst
        }
    }
}

# Ties of a spare's group: the low tie drives its inputs; the high tie is found beside it
proc group_of {inst} {
    regsub {_[a-z0-9]+$} [$inst getName] "" group
    return $group
}

proc high_net {inst} {
    global block
    set tie [$block findInst "[group_of $inst]_tiehi"]
    if {$tie eq "NULL"} { error "eco: no high tie in the group of [$inst getName]" }
    set pin [$tie findITerm H]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$tie getName]_h"]
        $tie setDoNotTouch 0
        $pin connect $net
        $tie setDoNotTouch 1
    }
    return $net
}

# The nearest net of a list to a point, by its nearest pin
proc nearest_net {names point} {
    global block
    set best ""
    foreach name $names {
        set net [find_net $name]
        if {$net eq "NULL"} { error "eco: net $name of the patch is not in the layout" }
        foreach iterm [$net getITerms] {
            set distance [gap [centre_of [$iterm getInst]] $point]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
        }
    }
    return [lindex $best 1]
}

proc take_spare {kind point} {
    global free
    set best ""
    set index 0
    foreach inst [dict get $free $kind] {
        set distance [gap [centre_of $inst] $point]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $index $inst] }
        incr index
    }
    if {$best eq ""} { error "eco: no unused spare $kind left" }
    dict set free $kind [lreplace [dict get $free $kind] [lindex $best 1] [lindex $best 1]]
    return [lindex $best 2]
}

# Pins that the patch joins, for the starting point of each choice
proc reference_point {reference} {
    global gate_inst block
    if {[dict exists $reference gate]} {
        return [centre_of [dict get $gate_inst [dict get $reference gate]]]
    }
    if {[dict exists $reference nets]} {
        set best ""
        foreach name [dict get $reference nets] {
            if {[string match spare:* $name]} continue
            set net [find_net $name]
            if {$net eq "NULL"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set point [centre_of [$driver getInst]]
            if {$best eq "" || [gap $point $::anchor] < [gap $best $::anchor]} { set best $point }
        }
        return $best
    }
    return ""
}

# The added register: a spare flop on the branch of its clock peers
# A branch is the chain of clock nets up to the first gate or port, so a spare on the same ungated
# leaf as a peer, or on another leaf of that branch, runs while the compare engine's gate is closed.
proc clock_root {net} {
    set steps 0
    while {[incr steps] < 64} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [$net getName] }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} { return [$inst getName] }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [$net getName] }
        set net [$input getNet]
    }
    return [$net getName]
}

# Anchor: the registers that the patch serves
set anchor_points {}
foreach register [dict get $spare_patch registers] {
    if {[dict get $register added]} {
        foreach name [dict get $register clock_peers] { lappend anchor_points [centre_of [find_inst $name]] }
    } else {
        lappend anchor_points [centre_of [find_inst [dict get $register instance]]]
    }
}
set anchor [mean $anchor_points]

set flops {}
set report {}
foreach register [dict get $spare_patch registers] {
    if {![dict get $register added]} continue
    set peers [lmap name [dict get $register clock_peers] {find_inst $name}]
    set roots [lsort -unique [lmap peer $peers {clock_root [[$peer findITerm CLK] getNet]}]]
    if {[llength $roots] != 1} { error "eco: the clock peers of [dict get $register register] sit on several branches: $roots" }
    set here [mean [lmap peer $peers {centre_of $peer}]]
    set best ""
    set index 0
    foreach inst [dict get $free FLOP] {
        if {[clock_root [[$inst findITerm CLK] getNet]] eq [lindex $roots 0]} {
            set distance [gap [centre_of $inst] $here]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $index $inst] }
        }
        incr index
    }
    if {$best eq ""} { error "eco: no unused spare flop on branch [lindex $roots 0]" }
    lassign $best distance index flop
    dict set free FLOP [lreplace [dict get $free FLOP] $index $index]
    set qn [odb::dbNet_create $block "[$flop getName]_qn"]
    [$flop findITerm QN] connect $qn
    dict set flops "spare:[dict get $register register]/QN" $flop
    lappend report [list [$flop getName] FLOP [dict get $register register] [expr {$distance / $micron}]]
    puts [format "eco: %s holds %s, on branch %s, %.1f um from its clock peers" [$flop getName] \
        [dict get $register register] [lindex $roots 0] [expr {$distance / $micron}]]
}

# Gates, inputs first: the patch lists each gate after the gates it reads
# Each gate is drawn towards the registers that the patch serves, so that a chain of gates stays
# together beside them.
set gate_inst {}
set gate_index 0
foreach gate [dict get $spare_patch gates] {
    set points [list $anchor]
    dict for {pin reference} [dict get $gate inputs] {
        set point [reference_point $reference]
        if {$point ne ""} { lappend points $point }
        if {[dict exists $reference nets] && [string match spare:* [lindex [dict get $reference nets] 0]]} {
            lappend points [centre_of [dict get $flops [lindex [dict get $reference nets] 0]]]
        }
    }
    dict set gate_inst $gate_index [take_spare [dict get $gate kind] [mean $points]]
    incr gate_index
}

# Connections
# A spare is dont_touch, and the database refuses to rewire it, so each one is released, rewired
# and set again.
proc source_net {reference inst} {
    global gate_inst flops block
    if {[dict exists $reference gate]} {
        return [[[dict get $gate_inst [dict get $reference gate]] findITerm Y] getNet]
    }
    if {[dict exists $reference tie]} {
        if {[dict get $reference tie] eq "high"} { return [high_net $inst] }
        return [$block findNet "[group_of $inst]_tie"]
    }
    set names [dict get $reference nets]
    if {[string match spare:* [lindex $names 0]]} {
        return [[[dict get $flops [lindex $names 0]] findITerm QN] getNet]
    }
    return [nearest_net $names [centre_of $inst]]
}

dict for {index inst} $gate_inst {
    set output [odb::dbNet_create $block "[$inst getName]_y"]
    $inst setDoNotTouch 0
    [$inst findITerm Y] connect $output
    $inst setDoNotTouch 1
}
set index 0
foreach gate [dict get $spare_patch gates] {
    set inst [dict get $gate_inst $index]
    set distances {}
    set connections {}
    dict for {pin reference} [dict get $gate inputs] {
        dict set connections $pin [source_net $reference $inst]
    }
    $inst setDoNotTouch 0
    dict for {pin net} $connections {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old eq $net} continue
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch 1
        $iterm connect $net
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} { lappend distances [gap [centre_of [$driver getInst]] [centre_of $inst]] }
    }
    $inst setDoNotTouch 1
    set reach [expr {[llength $distances] ? [tcl::mathfunc::max {*}$distances] / $micron : 0.0}]
    lappend report [list [$inst getName] [dict get $gate kind] "gate $index" $reach]
    incr index
}

# Register inputs
foreach register [dict get $spare_patch registers] {
    set input [dict get $register input]
    if {[dict get $register added]} {
        set inst [dict get $flops "spare:[dict get $register register]/QN"]
    } else {
        set inst [find_inst [dict get $register instance]]
        if {$inst eq "NULL"} { error "eco: register [dict get $register register] is not in the layout" }
    }
    set d [$inst findITerm D]
    set net [source_net $input $inst]
    set old [$d getNet]
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $d disconnect
    $old setDoNotTouch $held
    $d connect $net
    puts [format "eco: %s/D from %s" [$inst getName] [$net getName]]
}

# Report: each used spare, what it serves, and its farthest driver
set out [open $::env(FLOW_REPORTS)/eco_spares.rpt w]
puts $out [format "%-34s %-6s %-46s %s" spare kind serves farthest_driver_um]
foreach entry $report {
    lassign $entry name kind serves reach
    puts $out [format "%-34s %-6s %-46s %.1f" $name $kind $serves $reach]
}
close $out
puts "eco: [llength $report] spares used, [dict size $gate_inst] gates and [dict size $flops] flops"

write_db $::env(FLOW_OUTPUT_DB)
