# Repair cells of the top by the net that they serve, from source unit to sink unit
#
# Every buffer or rebuilt cell that repair put in is followed up to the netlist's own driver and
# down to the netlist's own loads. The class is the pair of RTL units at the two ends, with the bus
# that the net belongs to. FLOW_REMOVE_CLASS names one class: its setup and electrical repair
# buffers are taken out, and the worst setup slack at its loads and the count of slew and load
# violations are reported again on the same placement estimate.

source $::env(FLOW_DIR)/dtrig_top/read.tcl
# Ideal clocks before the tree is built
set tree_built [expr {![info exists ::env(FLOW_IDEAL_CLOCKS)]}]
if {$tree_built} {
    set ::clock_tree_built 1
}
source $::env(FLOW_DIR)/common/constraints.tcl
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
file mkdir $reports
set remove_class [expr {[info exists ::env(FLOW_REMOVE_CLASS)] ? $::env(FLOW_REMOVE_CLASS) : ""}]

# Kinds of inserted cells, by the names that repair gives them
set kinds {
    {setup buffer} {^(rebuffer|split|clone)\d+$}
    {rebuilt logic} {^remap\d+$}
    {electrical buffer} {^(load_slew|max_length|wire|fanout)\d+$}
    {hold buffer} {^hold\d+$}
}

proc kind_of {name} {
    foreach {kind pattern} $::kinds {
        if {[regexp $pattern $name]} {
            return $kind
        }
    }
    return ""
}

# RTL unit of a netlist instance or port
proc unit_of {name} {
    if {[regexp {^u_port\d+$} $name]} { return partition }
    if {[regexp {^u_pair\d+\.(u_reference|u_shadow)\.u_ram$} $name]} { return "pair SRAM" }
    if {[regexp {^u_pair\d+\.} $name]} { return pair }
    if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} { return [string map {u_ ""} $unit] }
    if {[regexp {^scan_} $name]} { return scan }
    return top
}

proc inserted {inst} {
    expr {$inst ne "NULL" && [kind_of [$inst getName]] ne ""}
}

# Netlist driver of a net, past inserted buffers
proc root_of {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                return [list port [$bterm getName] $net]
            }
            return [list none [$net getName] $net]
        }
        set inst [$driver getInst]
        if {![inserted $inst] || [kind_of [$inst getName]] eq "rebuilt logic"} {
            return [list pin "[$inst getName]/[[$driver getMTerm] getName]" $net]
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
        }
        if {$input eq ""} {
            return [list pin "[$inst getName]/[[$driver getMTerm] getName]" $net]
        }
        set net [$input getNet]
    }
}

# Netlist loads of a net, past inserted cells, and the inserted buffers on the way. Rebuilt logic
# is passed through for the loads but counted under its own output net.
proc leaves_of {net} {
    set loads {}
    set cells {}
    set seen {}
    set queue [list [list $net 1]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry current own
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set kind [kind_of [$inst getName]]
            if {$kind eq ""} {
                lappend loads $iterm
                continue
            }
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            set passed [expr {$own && $kind ne "rebuilt logic"}]
            if {$passed} {
                lappend cells $inst
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [list [$out getNet] $passed]
                }
            }
        }
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend loads $bterm }
        }
    }
    list $loads $cells
}

# Bus of a net: its name without unit, copy and bit indices
proc bus_of {name} {
    regsub -all {\[\d+\]|\\\[\d+\\\]} $name {[]} bus
    regsub {^u_pair\d+\.} $bus {u_pairN.} bus
    regsub {^u_port\d+/} $bus {u_portN/} bus
    regsub -all {\d+} $bus N bus
    return $bus
}

proc load_unit {load} {
    if {[string match *dbBTerm* $load]} { return "output port" }
    set inst [$load getInst]
    set unit [unit_of [$inst getName]]
    if {$unit eq "pair" && [regexp {mk_time} [$inst getName]]} { return "pair window-end time" }
    return $unit
}

proc source_unit {root} {
    lassign $root type name
    if {$type eq "port"} {
        foreach {pattern unit} {{^scan_en} "scan enable port" {^tbase} "timebase port" {rst} "reset port"
                                {^ring_} "ring port"} {
            if {[regexp $pattern $name]} { return $unit }
        }
        return "input port"
    }
    set inst [lindex [split $name /] 0]
    if {[kind_of $inst] eq "rebuilt logic"} {
        set units {}
        foreach iterm [[[ord::get_db_block] findInst $inst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend units {*}[split [string map {", " ,} [source_unit [root_of [$iterm getNet]]]] ,]
            }
        }
        return [join [lsort -unique $units] {, }]
    }
    set unit [unit_of $inst]
    if {$unit eq "clock_ctrl" && [regexp -nocase {rst|reset} $name]} { return "reset" }
    return $unit
}

# Roots of every inserted cell
set roots {}
foreach inst [$block getInsts] {
    set kind [kind_of [$inst getName]]
    if {$kind eq ""} continue
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output [$iterm getNet] }
    }
    if {$output eq ""} continue
    if {$kind eq "rebuilt logic"} {
        set root [list pin "[$inst getName]/Y" $output]
    } else {
        set root [root_of $output]
    }
    dict set roots [[lindex $root 2] getName] $root
}

# Classes
proc bbox_length {pins} {
    set xs {}
    set ys {}
    foreach pin $pins {
        if {[string match *dbBTerm* $pin]} {
            set box [$pin getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        } else {
            lassign [$pin getAvgXY] ok x y
            if {!$ok} {
                set box [[$pin getInst] getBBox]
                set x [$box xMin]
                set y [$box yMin]
            }
            lappend xs $x
            lappend ys $y
        }
    }
    set units [[ord::get_db_block] getDefUnits]
    expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) +
           ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($units)}
}

set classes {}
set net_rows {}
dict for {net_name root} $roots {
    set net [lindex $root 2]
    lassign [leaves_of $net] loads cells
    if {![llength $cells] && ![string match remap* $net_name] && ![string match remap* [lindex $root 1]]} continue
    set sinks [lsort -unique [lmap load $loads {load_unit $load}]]
    set source [source_unit $root]
    if {[regexp {^(u_port\d+)/} [lindex $root 1]]} { set source partition }
    if {[regexp -nocase {scan_en} $net_name]} { set source "scan enable" }
    set key "$source -> [join $sinks {, }]"
    set driver_pins {}
    if {[lindex $root 0] eq "pin"} {
        set driver [lindex [split [lindex $root 1] /] 0]
        set driver_inst [$block findInst $driver]
        foreach iterm [$driver_inst getITerms] {
            if {[$iterm isOutputSignal]} { lappend driver_pins $iterm }
        }
    } elseif {[lindex $root 0] eq "port"} {
        lappend driver_pins [$block findBTerm [lindex $root 1]]
    }
    set length [expr {[llength $loads] ? [bbox_length [concat [lrange $driver_pins 0 0] $loads]] : 0.0}]
    if {[string match remap* [lindex $root 1]]} {
        set cells [concat [list [$block findInst [lindex [split [lindex $root 1] /] 0]]] $cells]
    }
    dict lappend classes $key [list $net_name [bus_of [lindex $root 1]] $cells $loads $length]
}

# Worst setup slack at a set of loads
proc worst_slack {loads} {
    set worst 1e30
    foreach load $loads {
        if {[string match *dbBTerm* $load]} {
            set pin [get_ports [$load getName]]
        } else {
            set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst && $slack < 1e20} { set worst $slack }
    }
    return $worst
}

proc slack_text {slack} {
    expr {$slack < 1e20 ? [format %.1f $slack] : "untimed"}
}

# Pins that break a slew or load limit
proc limit_violations {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    regexp -all -line {VIOLATED} $text
}

proc vt_of {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} { return [dict get {SL SLVT L LVT R RVT} $vt] }
    return other
}

estimate_parasitics -placement

if {$remove_class eq ""} {
    set out [open $reports/repair_classes.rpt w]
    puts $out [format "%-58s %7s %7s %7s %6s %8s %8s %9s  %s" class setup rebuilt electr nets "len med" "len max" "slack" "RVT/LVT/SLVT"]
    set rows {}
    dict for {key members} $classes {
        set counts {setup 0 rebuilt 0 electrical 0}
        set vts {RVT 0 LVT 0 SLVT 0 other 0}
        set lengths {}
        set loads {}
        set buses {}
        foreach member $members {
            lassign $member net bus cells member_loads length
            lappend lengths $length
            lappend loads {*}$member_loads
            dict incr buses $bus
            foreach cell $cells {
                switch [kind_of [$cell getName]] {
                    "setup buffer" { dict incr counts setup }
                    "rebuilt logic" { dict incr counts rebuilt }
                    "electrical buffer" { dict incr counts electrical }
                }
                dict incr vts [vt_of [[$cell getMaster] getName]]
            }
        }
        set lengths [lsort -real $lengths]
        set median [lindex $lengths [expr {[llength $lengths] / 2}]]
        set slack [worst_slack $loads]
        lappend rows [list $key [expr {[dict get $counts setup] + [dict get $counts rebuilt] + [dict get $counts electrical]}] [dict get $counts setup] [dict get $counts rebuilt] [dict get $counts electrical] \
            [llength $members] $median [lindex $lengths end] $slack \
            "[dict get $vts RVT]/[dict get $vts LVT]/[dict get $vts SLVT]" $buses]
    }
    foreach row [lsort -integer -decreasing -index 1 $rows] {
        lassign $row key total setup rebuilt electrical nets median longest slack vts buses
        puts $out [format "%-58s %7d %7d %7d %6d %8.1f %8.1f %9s  %s" $key $setup $rebuilt $electrical $nets \
            $median $longest [slack_text $slack] $vts]
        set top_buses [lrange [lsort -stride 2 -index 1 -integer -decreasing $buses] 0 7]
        foreach {bus count} $top_buses {
            puts $out [format "    %6d nets  %s" $count $bus]
        }
    }
    set totals {setup 0 rebuilt 0 electrical 0}
    foreach row $rows {
        dict incr totals setup [lindex $row 2]
        dict incr totals rebuilt [lindex $row 3]
        dict incr totals electrical [lindex $row 4]
    }
    puts $out [format "%-58s %7d %7d %7d" total {*}[dict values $totals]]
    close $out

    # Classes with enough buffers to be tried without them
    set list [open $reports/repair_classes.list w]
    foreach row [lsort -integer -decreasing -index 1 $rows] {
        lassign $row key total setup rebuilt electrical
        if {$setup + $electrical >= 150} {
            puts $list $key
        }
    }
    close $list
    puts "repair classes: [dict size $classes] classes, [dict values $totals] setup, rebuilt and electrical cells"
} else {
    if {![dict exists $classes $remove_class]} {
        error "repair classes: no class '$remove_class'"
    }
    set buffers {}
    set loads {}
    foreach member [dict get $classes $remove_class] {
        lassign $member net bus cells member_loads length
        lappend loads {*}$member_loads
        foreach cell $cells {
            if {[kind_of [$cell getName]] in {"setup buffer" "electrical buffer"}} { lappend buffers [$cell getName] }
        }
    }
    set before [worst_slack $loads]
    set limits_before [limit_violations]
    if {[llength $buffers]} {
        remove_buffers {*}$buffers
    }
    estimate_parasitics -placement
    set after [worst_slack $loads]
    set limits_after [limit_violations]
    set line [format "%s: %d buffers out, worst slack %s ps with them, %s ps without, slew and load violations %d with them, %d without" \
        $remove_class [llength $buffers] [slack_text $before] [slack_text $after] $limits_before $limits_after]
    set out [open $reports/repair_classes.without.rpt a]
    puts $out $line
    close $out
    puts "repair classes: $line"
}
