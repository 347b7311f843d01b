# Setup of every regional gate's enable against the gate's own propagated clock, functional mode

set check gate_enable.$::env(FLOW_CORNER)
source [file dirname [info script]]/read_flat.tcl

proc figure {slack} {
    expr {[string is double -strict $slack] && $slack < 1e30 ? [format %.1f $slack] : "-"}
}

set lines {}
lappend lines "Gate checks at $corner in ps: clock arrival at the gate (late) and the slack of its enable"
lappend lines [format "%-24s %-20s %9s %10s %10s  %s" gate cell clock setup hold result]
set gates 0
foreach cell [get_cells -quiet -hierarchical -filter "is_clock_gate == 1" *] {
    incr gates
    set name [get_full_name $cell]
    set enable [get_pins $name/ENA]
    set arrival [clock_arrival [get_pins $name/CLK] [get_clocks core_clk]]
    set clock_late [expr {[llength $arrival] ? [format %.1f [lindex $arrival 1]] : "-"}]
    set setup [get_property $enable slack_max]
    set hold [get_property $enable slack_min]
    if {![llength $arrival]} {
        set result MISS
        lappend faults "$name: no core_clk arrival at the gate"
    } elseif {![string is double -strict $setup] || $setup > 1e30} {
        set result MISS
        lappend faults "$name: the enable has no setup check"
    } elseif {$setup < 0} {
        set result MISS
        lappend faults [format "%s: enable setup slack %.1f ps" $name $setup]
    } else {
        set result pass
    }
    lappend lines [format "%-24s %-20s %9s %10s %10s  %s" $name [get_property $cell ref_name] $clock_late \
        [figure $setup] [figure $hold] $result]
}
if {!$gates} {
    lappend faults "gates: no clock gate in the design"
}

finish_check $check $lines
