# Insertion and skew of core_clk and the link clocks through both levels, functional mode at SS

set check clock_tree
source [file dirname [info script]]/read_flat.tcl

# Latest late arrival and skew allowed, by clock name
set limits {core_clk {595 100} lnk_clk* {350 80}}

proc group_of {pin} {
    set name [get_full_name $pin]
    foreach partition $::partitions {
        if {[string first $partition/ $name] == 0} {
            return $partition
        }
    }
    return [expr {$::level eq "top" ? "top" : "dtrig_port"}]
}

# {first last count first_pin last_pin} over a list of {late pin}
proc spread {arrivals} {
    set sorted [lsort -real -index 0 $arrivals]
    list [lindex $sorted 0 0] [lindex $sorted end 0] [llength $arrivals] [lindex $sorted 0 1] [lindex $sorted end 1]
}

proc row {label figures} {
    lassign $figures first last count
    format "%-16s %9d %9.1f %9.1f %9.1f" $label $count $first $last [expr {$last - $first}]
}

set lines {}
set header [format "%-16s %9s %9s %9s %9s" group pins first last skew]
lappend lines "Late clock arrivals at $corner in ps, derates included. The skew set holds the flops. SRAM"
lappend lines "clock pins and latches (the scan lockup latches) are listed apart."

foreach clock [concat [get_clocks -quiet core_clk] [lsort [get_clocks -quiet lnk_clk*]]] {
    set name [get_name $clock]
    set limit {}
    dict for {pattern values} $limits {
        if {[string match $pattern $name]} {
            set limit $values
        }
    }
    lassign $limit latest_limit skew_limit

    # Register clock pins, by kind and group
    set flops {}
    set srams {}
    set latches {}
    set unparsed 0
    set edge_triggered [all_registers -clock $clock -edge_triggered -clock_pins]
    set level_sensitive [all_registers -clock $clock -level_sensitive -clock_pins]
    foreach pin [concat $edge_triggered $level_sensitive] {
        set arrival [clock_arrival $pin $clock]
        if {![llength $arrival]} {
            incr unparsed
            continue
        }
        set pair [list [lindex $arrival 1] [get_full_name $pin]]
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory]} {
            lappend srams $pair
        } elseif {$pin in $level_sensitive} {
            lappend latches $pair
        } else {
            dict lappend flops [group_of $pin] $pair
        }
    }
    if {$unparsed} {
        lappend faults "$name: $unparsed clock pins without an arrival of the clock's rising edge"
    }
    if {![dict size $flops]} {
        lappend faults "$name: reaches no flop"
        continue
    }

    lappend lines "" "$name, latest allowed $latest_limit, skew allowed $skew_limit" $header
    if {$name eq "core_clk"} {
        foreach group [lsort -dictionary [dict keys $flops]] {
            lappend lines [row $group [spread [dict get $flops $group]]]
        }
    }
    set all [spread [concat {*}[dict values $flops]]]
    lappend lines [row "all flops" $all]
    lappend lines "  first [lindex $all 3]" "  last [lindex $all 4]"
    if {[llength $srams]} {
        lappend lines [row "SRAM clock pins" [spread $srams]]
    }
    if {[llength $latches]} {
        lappend lines [row "latches" [spread $latches]]
    }

    lassign $all first last
    if {$last > $latest_limit} {
        lappend faults [format "%s: latest arrival %.1f ps, over %s ps" $name $last $latest_limit]
    }
    if {$last - $first > $skew_limit} {
        lappend faults [format "%s: skew %.1f ps, over %s ps" $name [expr {$last - $first}] $skew_limit]
    }
}
if {![llength [get_clocks -quiet core_clk]] || ![llength [get_clocks -quiet lnk_clk*]]} {
    lappend faults "constraints: core_clk or the link clocks are not defined"
}

finish_check $check $lines
