# Worst setup and hold of one mode at one corner, with both levels timed as one design

set mode $::env(FLOW_MODE)
set check flat_timing.$mode.$::env(FLOW_CORNER)
source [file dirname [info script]]/read_flat.tcl

# Slack
set figures {}
foreach {side label} {max setup min hold} {
    set worst [worst_slack -$side]
    if {$worst > 1e30} {
        lappend faults "$label: no timed path"
        dict set figures $label {- -}
        continue
    }
    dict set figures $label [list [format %.1f $worst] [format %.1f [total_negative_slack -$side]]]
    if {$worst < 0} {
        lappend faults [format "%s: worst slack %.1f ps" $label $worst]
    }
}

# Worst paths for the record
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock -digits 1 > $reports/$check.setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock -digits 1 > $reports/$check.hold.rpt

set lines {}
lappend lines [format "%-6s %-6s %-6s %12s %12s %12s %12s" level mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
lappend lines [format "%-6s %-6s %-6s %12s %12s %12s %12s" $level $mode $corner \
    [lindex [dict get $figures setup] 0] [lindex [dict get $figures setup] 1] \
    [lindex [dict get $figures hold] 0] [lindex [dict get $figures hold] 1]]
finish_check $check $lines
