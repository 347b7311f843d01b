# Port slacks of a standalone SDC on the hand-off views against the sign-off run of the same mode and corner

set mode $::env(FLOW_MODE)
set tolerance $::env(FLOW_TOLERANCE)
set reports $::env(FLOW_REPORTS)
set faults {}
file mkdir $reports

# Hand-off netlist and parasitics on the kit's Liberty, and at the top the partition's own
source $::env(FLOW_DIR)/common/handoff_read.tcl

# Standalone constraints: every message of the read is a fault
set sdc [input_file FLOW_SDC]
# The check takes the file's name, which tells the grade.
set check handoff_sdc.[file rootname [file tail $sdc]]
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed} {
    lappend faults "constraints: [file tail $sdc] stops: $message"
}
foreach line [split $log \n] {
    if {[regexp -nocase {warning|error} $line]} {
        lappend faults "constraints: [string trim $line]"
    }
}
# The parasitics are read again, so that the ports' drive and load reach the reduced wire models.
read_spef [input_file FLOW_SPEF]
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Port group of a port name: the bus without its index or copy number
proc port_group {name} {
    regsub {\[\d+\]$} $name {} name
    regsub -all {\d+} $name {} name
    return $name
}

set inputs {}
foreach port [all_inputs] {
    dict set inputs [get_full_name $port] 1
}
set outputs {}
foreach port [all_outputs] {
    dict set outputs [get_full_name $port] 1
}

# Worst slack of each port group, in ps, from endpoint lists {side end start slack_ps}
proc group_slacks {ends} {
    set worst {}
    foreach {side end start slack} $ends {
        if {[dict exists $::outputs $end]} {
            set key [list [port_group $end] out $side]
        } elseif {[dict exists $::inputs $start]} {
            set key [list [port_group $start] in $side]
        } else {
            continue
        }
        if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
            dict set worst $key $slack
        }
    }
    return $worst
}

# Each endpoint's worst path, as the sign-off lists them
set ends {}
foreach {side label} {max setup min hold} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set start [get_full_name [get_property $end startpoint]]
        lappend ends $label [get_full_name [$end pin]] $start [expr {[$end slack] * 1e12}]
    }
}
set standalone [group_slacks $ends]

# The sign-off's endpoint list of this mode and corner, in ns
set signoff_file [input_file FLOW_SIGNOFF]
set source [open $signoff_file]
set ends {}
set count 0
foreach line [split [read $source] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} continue
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
        lappend faults "sign-off: unparsed line '$line'"
        continue
    }
    lassign $fields - side role port slack end start
    lappend ends [expr {$side eq "max" ? "setup" : "hold"}] $end $start [expr {$slack * 1e3}]
    incr count
}
close $source
if {!$count} {
    lappend faults "sign-off: no endpoint slack in $signoff_file"
}
set signoff [group_slacks $ends]

# Table
set lines {}
lappend lines [format "%-16s %-4s %-6s %10s %10s %8s" "port group" dir check "sign-off" standalone diff]
set worst_difference 0.0
foreach key [lsort -unique [concat [dict keys $signoff] [dict keys $standalone]]] {
    lassign $key group direction side
    set ours [expr {[dict exists $standalone $key] ? [dict get $standalone $key] : ""}]
    set theirs [expr {[dict exists $signoff $key] ? [dict get $signoff $key] : ""}]
    if {$ours eq "" || $theirs eq ""} {
        lappend lines [format "%-16s %-4s %-6s %10s %10s %8s" $group $direction $side \
            [expr {$theirs eq "" ? "-" : [format %.1f $theirs]}] [expr {$ours eq "" ? "-" : [format %.1f $ours]}] -]
        lappend faults "$group $direction $side: timed in only one of the two runs"
        continue
    }
    set difference [expr {$ours - $theirs}]
    lappend lines [format "%-16s %-4s %-6s %10.1f %10.1f %8.1f" $group $direction $side $theirs $ours $difference]
    if {abs($difference) > $tolerance} {
        lappend faults [format "%s %s %s: standalone slack %.1f ps is %.1f ps from the sign-off's" \
            $group $direction $side $ours $difference]
    }
    set worst_difference [expr {max($worst_difference, abs($difference))}]
}
lappend lines [format "largest difference %.1f ps, tolerance %.1f ps" $worst_difference $tolerance]

set report [open $reports/$check.rpt w]
foreach line $lines {
    puts $report $line
    puts $line
}
foreach fault $faults {
    puts $report "fault: $fault"
    puts "fault: $fault"
}
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
puts $report "$check: $verdict"
puts "$check: $verdict"
close $report
if {[llength $faults]} {
    exit 1
}
