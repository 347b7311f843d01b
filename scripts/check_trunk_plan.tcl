# core_clk arrivals at the regional gates and the partition pins against the trunk plan

set check trunk_plan.$::env(FLOW_CORNER)

# The plan, read before the design so that a bad row stops the check at once
set column [dict get {SS 2 FF 3} $::env(FLOW_CORNER)]
set source [open $::env(FLOW_PLAN)]
set rows [split [string trimright [string map {\r ""} [read $source]] \n] \n]
close $source
# Lines that open with # name the plan's source
set rows [lsearch -all -inline -not -regexp $rows {^#}]
if {[lindex $rows 0] ne "point,pin,ss_ps,ff_ps,tolerance_ps"} {
    error "trunk plan: the header is '[lindex $rows 0]', not point,pin,ss_ps,ff_ps,tolerance_ps"
}
set plan {}
set number {^-?\d+(\.\d+)?$}
foreach row [lrange $rows 1 end] {
    set fields [split $row ,]
    lassign $fields point pin ss ff tolerance
    if {[llength $fields] != 5 || $point eq "" || $pin eq "" || ![regexp $number $tolerance]
            || ($ss ne "" && ![regexp $number $ss]) || ($ff ne "" && ![regexp $number $ff])} {
        error "trunk plan: unparsed row '$row'"
    }
    if {[dict exists $plan $pin]} {
        error "trunk plan: $pin is planned twice"
    }
    dict set plan $pin [list $point [lindex $fields $column] $tolerance]
}

source [file dirname [info script]]/read_flat.tcl
set clock [get_clocks -quiet core_clk]
if {$clock eq ""} {
    error "trunk plan: core_clk is not defined"
}

# Every regional gate and every partition pin has a row
foreach cell [get_cells -quiet -hierarchical -filter "is_clock_gate == 1" *] {
    set pin [get_full_name $cell]/CLK
    if {![dict exists $plan $pin]} {
        lappend faults "$pin: a gate clock pin with no row in the plan"
    }
}
foreach partition $partitions {
    if {![dict exists $plan $partition/core_clk]} {
        lappend faults "$partition/core_clk: a partition pin with no row in the plan"
    }
}

# A hierarchical pin is measured at the cell inputs that it reaches first inside the partition.
set lines {}
lappend lines "Late core_clk arrivals at $corner in ps, derates included"
lappend lines [format "%-14s %-28s %8s %9s %8s %9s  %s" point pin plan measured off tolerance result]
set judged 0
set partition_pins {}
dict for {name planned} $plan {
    lassign $planned point target tolerance
    set pin [get_pins -quiet $name]
    set arrival ""
    if {$pin ne ""} {
        foreach load [leaf_loads $pin] {
            set times [clock_arrival $load $clock]
            if {[llength $times] && ($arrival eq "" || [lindex $times 1] > $arrival)} {
                set arrival [lindex $times 1]
            }
        }
    }
    if {$arrival eq ""} {
        lappend faults "$name: [expr {$pin eq "" ? "not in the design" : "no core_clk arrival"}]"
        lappend lines [format "%-14s %-28s %8s %9s %8s %9s  %s" $point $name $target - - $tolerance MISS]
        continue
    }
    if {[get_property $pin is_hierarchical]} {
        lappend partition_pins $arrival
    }
    if {$target eq ""} {
        lappend lines [format "%-14s %-28s %8s %9.1f %8s %9s  %s" $point $name - $arrival - $tolerance "not judged"]
        continue
    }
    incr judged
    set off [expr {$arrival - $target}]
    set result [expr {abs($off) <= $tolerance ? "pass" : "MISS"}]
    if {$result ne "pass"} {
        lappend faults [format "%s: %.1f ps, %.1f ps off the plan" $name $arrival $off]
    }
    lappend lines [format "%-14s %-28s %8s %9.1f %8.1f %9s  %s" $point $name $target $arrival $off $tolerance $result]
}
if {!$judged} {
    lappend faults "trunk plan: no row is judged at $corner"
}

# The partition pins lie within 30 ps of each other
set spread_limit 30
if {[llength $partition_pins]} {
    set sorted [lsort -real $partition_pins]
    set spread [expr {[lindex $sorted end] - [lindex $sorted 0]}]
    lappend lines [format "partition pins: %d, %.1f to %.1f ps, spread %.1f ps, allowed %d ps" \
        [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $spread $spread_limit]
    if {$spread > $spread_limit} {
        lappend faults [format "partition pins: spread %.1f ps, over %d ps" $spread $spread_limit]
    }
} else {
    lappend faults "trunk plan: no partition pin measured"
}

finish_check $check $lines
