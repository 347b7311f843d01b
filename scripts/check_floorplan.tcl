#!/usr/bin/env tclsh
# Holds the placed port partition and its layout settings to the floorplan plan.
# Usage: tclsh scripts/check_floorplan.tcl PLACED.def flow/dtrig_port/settings.tcl
# Proved to fail: a copy of the placed DEF with ppi_rx_data[5] moved to ( 30000 42 ) on the inner
# edge stops with "pin sides: ppi_rx_data[5] is on the bottom edge, the plan has top".

lassign $argv def_file settings_file

# The plan
set plan_utilization 0.62
set plan_outline_rows 217
set plan_aspect 2.0
set plan_max_layer M6
set plan_supply_layer M6
set plan_outer_ports {ppi_rx_* lnk_clk lnk_rst_n}
set plan_centre_port core_clk
set plan_macro_orientations {}
set plan_keepouts {}

# Utilization grows by repair buffers after the floorplan, never by more than this
set growth_allowed 0.06

set faults {}
proc fault {text} { lappend ::faults $text }

# Settings
namespace eval settings { source [lindex $::argv 1] }
foreach {name planned} [list outline_rows $plan_outline_rows aspect $plan_aspect max_routing_layer $plan_max_layer \
        supply_pin_layer $plan_supply_layer outer_ports $plan_outer_ports centre_port $plan_centre_port \
        macro_orientations $plan_macro_orientations keepouts $plan_keepouts] {
    if {[set settings::$name] ne $planned} {
        fault "settings: $name is [set settings::$name], the plan has $planned"
    }
}

# Cell sizes from the kit's LEF
set platform [expr {[info exists env(PLATFORM_DIR)] ? $env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set sizes {}
set macros {}
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef $platform/lef/fakeram_256x128.lef] {
    set master ""
    foreach line [split [read [set handle [open $lef]]] \n] {
        if {[regexp {^MACRO\s+(\S+)} $line -> master]} continue
        if {$master ne "" && [regexp {^\s+SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
            dict set sizes $master [expr {$width * $height}]
        }
        if {$master ne "" && [regexp {^\s+CLASS\s+BLOCK} $line]} { lappend macros $master }
    }
    close $handle
}

# Layout, read section by section
set handle [open $def_file]
set section ""
set entry ""
set rows {}
set components {}
set pins {}
set blockages 0
set layers {}
while {[gets $handle line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} continue
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> die_x0 die_y0 die_x1 die_y1]} continue
    if {[regexp {^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO (\d+) BY 1 STEP (\d+) 0} $line -> count step]} {
        lappend rows $count $step
        continue
    }
    if {[regexp {^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS) } $line -> section]} continue
    if {[regexp {^END (COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS)} $line]} {
        if {$entry ne ""} { lappend $section $entry }
        set section ""
        set entry ""
        continue
    }
    if {$section in {PINS SPECIALNETS NETS}} {
        foreach layer [regexp -all -inline {LAYER (?:M\d|Pad)} $line] { dict set layers [lindex $layer 1] 1 }
    }
    if {$section ni {COMPONENTS PINS BLOCKAGES}} continue
    if {[regexp {^\s*- } $line]} {
        if {$entry ne ""} {
            if {$section eq "BLOCKAGES"} { incr blockages } else { lappend [string tolower $section] $entry }
        }
        set entry $line
    } else {
        append entry " " [string trim $line]
    }
    if {[string match "*;" [string trim $line]]} {
        if {$section eq "BLOCKAGES"} { incr blockages } else { lappend [string tolower $section] $entry }
        set entry ""
    }
}
close $handle
set die_width [expr {($die_x1 - $die_x0) / double($units)}]
set die_height [expr {($die_y1 - $die_y0) / double($units)}]

# Aspect ratio of the outline
if {abs($die_width / $die_height - $plan_aspect) > 0.005} {
    fault [format "outline: %.3f x %.3f um is %.3f:1, the plan has %.1f:1" $die_width $die_height [expr {$die_width / $die_height}] $plan_aspect]
}

# Core from the rows
set core_area 0.0
foreach {count step} $rows {
    set core_area [expr {$core_area + $count * $step / double($units) * 0.27}]
}

# Cells, macros and their orientation
set cell_area 0.0
set macro_orients {}
foreach entry $components {
    if {![regexp {^\s*- \S+ (\S+)} $entry -> master]} continue
    if {[string match FILLER* $master] || [string match DECAP* $master]} continue
    if {![dict exists $sizes $master]} {
        fault "cells: no size for $master"
        continue
    }
    if {$master in $macros} {
        regexp {\+ (?:PLACED|FIXED|FIRM) \( -?\d+ -?\d+ \) (\S+)} $entry -> orient
        lappend macro_orients $orient
    }
    set cell_area [expr {$cell_area + [dict get $sizes $master]}]
}
set utilization [expr {$cell_area / $core_area}]
if {$utilization < $plan_utilization - 0.01 || $utilization > $plan_utilization + $growth_allowed} {
    fault [format "utilization: %.1f%% of the core, the plan has %.0f%% (up to %.0f%% after repair)" \
        [expr {100 * $utilization}] [expr {100 * $plan_utilization}] [expr {100 * ($plan_utilization + $growth_allowed)}]]
}
if {[lsort $macro_orients] ne [lsort $plan_macro_orientations]} {
    fault "macros: orientations [lsort $macro_orients], the plan has [lsort $plan_macro_orientations]"
}

# Keep-outs
if {$blockages != [llength $plan_keepouts]} {
    fault "keep-outs: $blockages in the layout, the plan has [llength $plan_keepouts]"
}

# Layers: nothing above the top routing layer
set order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
foreach layer [dict keys $layers] {
    if {[lsearch $order $layer] > [lsearch $order $plan_max_layer]} {
        fault "layers: shapes on $layer, above $plan_max_layer"
    }
}

# Pin sides
foreach entry $pins {
    if {![regexp {^\s*- (\S+) \+ NET} $entry -> name]} continue
    if {[regexp {USE (POWER|GROUND)} $entry]} {
        if {![regexp "LAYER $plan_supply_layer " $entry]} { fault "supply pins: $name is not on $plan_supply_layer" }
        continue
    }
    if {![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $entry -> x y]} {
        fault "pin sides: $name is not placed"
        continue
    }
    set reach [expr {$units / 2}]
    set side [expr {$die_y1 - $y < $reach ? "top" : $y - $die_y0 < $reach ? "bottom" : $x - $die_x0 < $reach ? "left" : $die_x1 - $x < $reach ? "right" : "inside"}]
    set name [string map {\\ ""} $name]
    set outer 0
    foreach pattern $plan_outer_ports { if {[string match $pattern $name]} { set outer 1 } }
    set wanted [expr {$outer ? $settings::outer_edge : $settings::inner_edge}]
    if {$side ne $wanted} {
        fault "pin sides: $name is on the $side edge, the plan has $wanted"
    }
    if {$name eq $plan_centre_port && abs(($x - $die_x0) / double($units) - $die_width / 2) > 1.0} {
        fault [format "pin sides: %s is %.2f um from the centre of its edge" $name [expr {($x - $die_x0) / double($units) - $die_width / 2}]]
    }
}

puts [format "floorplan check: die %.3f x %.3f um, core %.1f um2, utilization %.1f%%, %d macros, %d keep-outs" \
    $die_width $die_height $core_area [expr {100 * $utilization}] [llength $macro_orients] $blockages]
if {[llength $faults]} {
    puts [join $faults \n]
    puts "FLOORPLAN CHECK FAILED"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
