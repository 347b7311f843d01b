# The change's new paths, and every endpoint's worst slack for the comparison with the base,
# flat through both levels in the functional mode: setup at SS or hold at FF

set check eco_paths.$::env(FLOW_CORNER)
source [file dirname [info script]]/read_flat.tcl

set sides {SS max FF min}
if {![dict exists $sides $corner]} {
    error "eco paths: corner $corner has no check side"
}
set side [dict get $sides $corner]

# Every endpoint, worst path each
report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 1 \
    > $reports/$check.endpoints.rpt

# The new paths, where the design has them
# The used spare flop is the only spare with a path into its D pin, so the spare flops stand for it.
set classes {
    "trigger into the flag" {u_trig_out.trig_valid*} {spare_*_sdfh*}
    "the clear" {u_ring_master.*} {spare_*_sdfh*}
    "node 8 read of bit 1" {spare_*_sdfh*} {u_ring_master.u_core.ack_rdata*}
}
set report [open $reports/$check.rpt w]
puts $report [format "%-28s %10s  %s" class "slack ps" path]
foreach {label from to} $classes {
    set starts [get_cells -quiet $from]
    set ends [get_pins -quiet -of_objects [get_cells -quiet $to] -filter "direction == input && name == D"]
    if {[llength $starts] == 0 || [llength $ends] == 0} {
        puts $report [format "%-28s %10s  %s" $label - "not in this design"]
        continue
    }
    set paths [find_timing_paths -from $starts -to $ends -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        lappend faults "$label: no path found"
        continue
    }
    set path [lindex $paths 0]
    # The kit's Liberty counts time in ps.
    set slack [get_property $path slack]
    puts $report [format "%-28s %10.1f  %s -> %s" $label $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
        lappend faults "$label: slack [format %.1f $slack] ps"
    }
}
foreach fault $faults {
    puts $report "fault: $fault"
}
puts $report "$check: [expr {[llength $faults] ? "FAIL" : "PASS"}]"
close $report
