# Checks that stop a stage

# Every supply pin of every instance on its net, and each net a connected grid
proc check_supplies {{placed 1}} {
    set block [ord::get_db_block]
    set loose {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $loose]} {
        error "supplies: [llength $loose] supply pins are unconnected, such as [lrange $loose 0 4]"
    }
    foreach net {VDD VSS} {
        if {$placed} {
            check_power_grid -net $net
        } else {
            check_power_grid -net $net -floorplanning
        }
    }
}

# Every macro placed and fixed inside the core, on the manufacturing grid, apart from the others
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macros: $name is not fixed ([$inst getPlacementStatus])"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macros: $name lies outside the core"
        }
        if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
            error "macros: $name is off the manufacturing grid"
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {[$box xMin] < $ox1 && [$box xMax] > $ox0 && [$box yMin] < $oy1 && [$box yMax] > $oy0} {
                error "macros: $name overlaps $other"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# No endpoint untimed and no register without a clock
# Scan inputs that the chains have not reached yet have no driver and are passed over.
proc check_constrained {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
    set log [sta::redirect_string_end]
    set block [ord::get_db_block]
    set faults {}
    set loose 0
    foreach line [split $log \n] {
        set word [string trim $line]
        if {[regexp {^(.+)/SI$} $word -> inst_name]} {
            set inst [$block findInst $inst_name]
            if {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
                incr loose
                continue
            }
        }
        # Until the top stitches its chains, the partitions' scan inputs are tied low.
        if {[regexp {^\[WARNING STA-3793\][^:]*: (.*?)(?: and (\d+) more)?\.$} $word -> pins more]} {
            set names [split [string map {", " ,} $pins] ,]
            set tied [llength [lsearch -all -regexp $names {^u_port\d+/scan_in\[\d+\]$}]]
            if {$tied == [llength $names] && $tied + ($more eq "" ? 0 : $more) <= [llength [get_pins -quiet u_port*/scan_in*]]} {
                continue
            }
        }
        if {$word ne "" && ![regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $word]} {
            lappend faults $word
        }
    }
    if {$loose} {
        puts "constraints: $loose scan inputs wait for the chains"
    }
    if {[llength $faults]} {
        puts [join $faults \n]
        error "constraints: the design has unconstrained endpoints, unclocked registers or loops"
    }
}

# SLVT cells at most 32% of the level
proc check_slvt_share {} {
    set total 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match TAPCELL* $master] || [string match FILLER* $master]} continue
        incr total
        if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
    }
    set share [expr {100.0 * $slvt / max($total, 1)}]
    puts [format "cells: %d, SLVT %d (%.1f%%)" $total $slvt $share]
    if {$share > 32.0} {
        error "cells: SLVT share over 32%"
    }
}
