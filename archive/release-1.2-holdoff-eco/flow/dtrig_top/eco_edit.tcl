# Holdoff ECO, step 1: the patch's cones into the routed top, and the cones they replace taken out
# The patch comes from scripts/eco_cones.py. Registers keep their names; the patch's gates and nets
# take the prefix eco_ inside their unit, so that no name of the frozen layout is reused.

source $::env(FLOW_DIR)/common/read_corners.tcl
source $::env(FLOW_DIR)/dtrig_top/settings.tcl

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(FLOW_ECO_PATCH)

# Names from the synthesized netlist keep their brackets escaped, as the layout holds them
proc layout_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc eco_name {name} {
    set dot [string last . $name]
    return [layout_name "[string range $name 0 $dot]eco[string range $name [expr {$dot + 1}] end]"]
}

proc net_for {reference} {
    global block
    switch [dict get $reference kind] {
        new {
            set name [eco_name [dict get $reference net]]
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
            return $net
        }
        pin {
            set inst [$block findInst [dict get $reference instance]]
            if {$inst eq "NULL"} {
                error "eco: [dict get $reference instance] is not in the layout"
            }
            set iterm [$inst findITerm [dict get $reference pin]]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_[string tolower [dict get $reference pin]]"]
                $iterm connect $net
            }
            set key "[dict get $reference instance]/[dict get $reference pin]"
            if {[dict exists $::isolated $key]} {
                return [isolation_net $net]
            }
            return $net
        }
        default {
            error "eco: no layout net for a reference of kind [dict get $reference kind]"
        }
    }
}

# A net of release 1.1 that gates of the patch read gets one buffer for them, beside its driver, so that
# its own paths see one small load more and not the patch's wires and pins.
set isolation_loads 1
set isolation_master [$db findMaster BUFx2_ASAP7_75t_R]
set loads {}
foreach cell [dict get $patch cells] {
    dict for {pin reference} [dict get $cell pins] {
        if {$reference ne "null" && [dict get $reference kind] eq "pin" && ![dict exists $reference added]} {
            dict incr loads "[dict get $reference instance]/[dict get $reference pin]"
        }
    }
}
set isolated {}
dict for {key count} $loads {
    if {$count >= $isolation_loads} { dict set isolated $key 1 }
}
set isolation_buffers {}

proc isolation_net {net} {
    global block isolation_master isolation_buffers
    set name "[$net getName]_eco"
    set isolated_net [$block findNet $name]
    if {$isolated_net eq "NULL"} {
        set isolated_net [odb::dbNet_create $block $name]
        set buffer [odb::dbInst_create $block $isolation_master "eco_isolation_[llength $isolation_buffers]"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $isolated_net
        lappend isolation_buffers [$buffer getName]
    }
    return $isolated_net
}

# Fill comes back in the last step
remove_fillers

# Pins of each routed net at the start, so that the route step can find the nets that changed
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
set start_cells [open $::env(FLOW_REPORTS)/start_cells.txt w]
foreach inst [$block getInsts] {
    puts $start_cells [$inst getName]
}
close $start_cells
set snapshot [open $::env(FLOW_REPORTS)/start_nets.txt w]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    puts $snapshot [list [$net getName] {*}[net_pins $net]]
}
close $snapshot

# Added registers, as the scan twins of the synthesized flops
set added_cells {}
foreach register [dict get $patch registers] {
    if {![dict get $register added]} continue
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [dict get $register master] -> size vt]} {
        error "eco: [dict get $register name] maps to [dict get $register master], which has no scan twin"
    }
    set name [layout_name [dict get $register name]]
    if {[$block findInst $name] ne "NULL"} {
        error "eco: $name is already in the layout"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    lappend added_cells $name
}

# Gates of the patch
foreach cell [dict get $patch cells] {
    set name [eco_name [dict get $cell name]]
    if {[$block findInst $name] ne "NULL"} {
        error "eco: $name is already in the layout"
    }
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
        error "eco: no master [dict get $cell master]"
    }
    odb::dbInst_create $block $master $name
    lappend added_cells $name
}
foreach cell [dict get $patch cells] {
    set inst [$block findInst [eco_name [dict get $cell name]]]
    dict for {pin reference} [dict get $cell pins] {
        if {$reference eq "null"} continue
        [$inst findITerm $pin] connect [net_for $reference]
    }
}

# Registers onto their new cones; the nets they leave are swept below
set left_nets {}
foreach register [dict get $patch registers] {
    set inst [$block findInst [dict get $register name]]
    dict for {pin reference} [dict get $register pins] {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $iterm disconnect
            lappend left_nets [$old getName]
        }
        $iterm connect [net_for $reference]
    }
}

# Dead gates: a gate whose outputs drive nothing goes, and so do the gates that fed only it
proc loads_of {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

set removed_cells {}
set removed_nets 0
while {[llength $left_nets] > 0} {
    set net [$block findNet [lindex $left_nets end]]
    set left_nets [lrange $left_nets 0 end-1]
    if {$net eq "NULL" || [$net isSpecial] || [loads_of $net] > 0} continue
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    foreach inst $drivers {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
        set outputs_used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net
                    && [loads_of [$iterm getNet]] > 0} {
                set outputs_used 1
            }
        }
        if {$outputs_used} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend left_nets [[$iterm getNet] getName]
            }
        }
        lappend removed_cells [$inst getName]
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr removed_nets
    }
}

set added_cells [concat $added_cells $isolation_buffers]

# What the step did
set report [open $::env(FLOW_REPORTS)/eco_edit.rpt w]
puts $report "changed registers: [llength [dict get $patch changed]]"
puts $report "added registers: [llength [dict get $patch added]]"
puts $report "added cells: [llength $added_cells]"
puts $report "removed cells: [llength $removed_cells]"
foreach name $removed_cells { puts $report "removed $name" }
foreach name $added_cells { puts $report "added $name" }
close $report
puts "eco: [llength [dict get $patch changed]] registers changed, [llength [dict get $patch added]] added"
puts "eco: [llength $added_cells] cells added ([llength $isolation_buffers] isolation buffers), [llength $removed_cells] removed with $removed_nets nets"

write_db $::env(FLOW_OUTPUT_DB)
