# Worst endpoints grouped by the RTL units where their paths start and end

proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(u_[^/.]+)[/.]} $name -> unit]} { return $unit }
    if {[$pin is_top_level_port]} { return "(port)" }
    return "(top)"
}

proc report_paths_by_unit {count file} {
    set out [open $file w]
    puts $out [format "%-9s %-6s %-24s %-24s %s" slack cells start_unit end_unit endpoint]
    set worst {}
    foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set cells 0
        set last ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port]} continue
            set inst [get_full_name [$pin instance]]
            if {$inst ne $last} { incr cells; set last $inst }
        }
        set key "[unit_of $start] -> [unit_of $end]"
        if {![dict exists $worst $key]} { dict set worst $key [list $slack 0 $cells] }
        lassign [dict get $worst $key] least number deepest
        dict set worst $key [list [expr {min($least, $slack)}] [incr number] [expr {max($deepest, $cells)}]]
        puts $out [format "%-9.1f %-6d %-24s %-24s %s" $slack $cells [unit_of $start] [unit_of $end] [get_full_name $end]]
    }
    puts $out "\nBy unit pair: worst slack, endpoints among the worst $count, deepest path in cells"
    dict for {key figures} $worst {
        puts $out [format "%-52s %9.1f %6d %6d" $key {*}$figures]
    }
    close $out
}
