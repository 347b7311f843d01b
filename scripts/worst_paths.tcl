# Worst setup endpoints at SS, or hold endpoints at FF, of one mode through both levels, by class

set mode $::env(FLOW_MODE)
set check worst_paths.$mode.$::env(FLOW_CORNER)
source [file dirname [info script]]/read_flat.tcl

set sides {SS {max setup} FF {min hold}}
if {![dict exists $sides $corner]} {
    error "worst paths: corner $corner has no check side"
}
lassign [dict get $sides $corner] side label
set path_count 20
# Up to this many paths are read from each group, so that the worst flops and ports past the
# lockup latches, and past the partitions' eight copies, are among them.
set group_count 400

# Paths as the timer prints them, clock paths expanded and input pins shown
# FLOW_PATHS_TEXT reads a report kept from an earlier run instead, so that the parser can be tried
# on a damaged one.
if {[info exists ::env(FLOW_PATHS_TEXT)] && $::env(FLOW_PATHS_TEXT) ne ""} {
    set text [read_text $::env(FLOW_PATHS_TEXT)]
} else {
    report_checks -path_delay $side -group_path_count $group_count -endpoint_path_count 1 -sort_by_slack \
        -format full_clock_expanded -fields {input_pin} -digits 3 > $reports/$check.paths.rpt
    # The top's own registers and outputs, which the partitions' copies can push out of the list
    set own {}
    foreach cell [all_registers -cells] {
        if {[string first / [get_full_name $cell]] < 0} {
            lappend own $cell
        }
    }
    if {[llength $own]} {
        report_checks -path_delay $side -to [concat $own [all_outputs]] -group_path_count $path_count \
            -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -fields {input_pin} -digits 3 \
            >> $reports/$check.paths.rpt
    }
    set text [read_text $reports/$check.paths.rpt]
}

# RTL unit of a register or port: u_pair3, u_compare, u_port2/u_position, u_port2 for the
# partition's own registers, scan_lockup for the lockup latches
proc unit_of {name kind} {
    if {[string match "*port*" $kind]} {
        return "(port)"
    }
    if {[regexp {^(u_port\d+)/(.*)$} $name -> partition rest]} {
        set unit [unit_of $rest $kind]
        return [expr {$unit eq "(top)" ? $partition : "$partition/$unit"}]
    }
    if {[regexp {^(u_[^./]+)} $name -> unit]} {
        return $unit
    }
    if {[string match scan_lockup_* $name]} {
        return scan_lockup
    }
    return "(top)"
}

proc instance_of {pin} {
    set slash [string last / $pin]
    expr {$slash < 0 ? $pin : [string range $pin 0 [expr {$slash - 1}]]}
}

set number {-?\d+\.\d+}
set step "^($number)\\s+($number)\\s+"
set pin_line "^($number)\\s+($number) (\[\\^v\]) (\\S+) \\((\[^()\]+)\\)\$"
# Buffers that repair put on long or loaded wires, which count among the cells
set repeater {^(rebuffer|load_slew|max_length|wire|fanout|split|hold|input|output)\d+$}
set capture_terms {{clock uncertainty} {clock reconvergence pessimism} {library setup time}
    {library hold time} {time borrowed from endpoint} max_delay min_delay {output external delay}}

proc unparsed {line_number line} {
    lappend ::faults "paths: unparsed line $line_number '[string trim $line]'"
}

proc keep_path {} {
    if {[dict size $::path] && [dict exists $::path slack]} {
        lappend ::paths $::path
    } elseif {[dict size $::path]} {
        lappend ::faults "paths: the path to [dict get $::path end] has no slack"
    }
    set ::path {}
}

set paths {}
set path {}
set state none
set line_number 0
foreach line [split $text \n] {
    incr line_number
    set word [string trim $line]
    if {[regexp {^Startpoint: (\S+)(?: \((.*)\))?$} $word -> name kind]} {
        keep_path
        set path [dict create start $name start_kind $kind end "" end_kind "" launch_clock - \
            capture_clock - cell 0.0 buffers 0.0 wire 0.0 given 0.0 borrow 0.0 crpr 0.0 borrow_limit -]
        set pending start
        set state header
        continue
    }
    switch $state {
        none {
            if {$word ne ""} {
                unparsed $line_number $line
            }
        }
        header {
            if {$word eq "" || [regexp {^Delay\s+Time\s+Description$} $word]} {
                continue
            } elseif {[regexp {^\((.*)\)$} $word -> kind]} {
                dict set path ${pending}_kind $kind
            } elseif {[regexp {^Endpoint: (\S+)(?: \((.*)\))?$} $word -> name kind]} {
                dict set path end $name
                dict set path end_kind $kind
                set pending end
            } elseif {[regexp {^Path Group: (.+)$} $word -> group]} {
                dict set path group $group
            } elseif {[regexp {^Path Type: (max|min)$} $word -> type]} {
                dict set path type $type
            } elseif {[regexp {^-+$} $word]} {
                set state launch
                set started 0
                set previous ""
                set launch_edge ""
                set launch_pin ""
                set network ""
            } else {
                unparsed $line_number $line
            }
        }
        launch {
            if {[regexp "${step}clock source latency\$" $word]} {
                continue
            } elseif {[regexp "${step}clock (\\S+) \\((rise|fall) edge\\)\$" $word -> delay time clock edge]} {
                dict set path launch_clock "$clock $edge"
                set launch_edge $time
            } elseif {[regexp "${step}clock network delay \\((propagated|ideal)\\)\$" $word -> delay time]} {
                set network $time
            } elseif {[regexp "^($number)\\s+($number) \[\\^v\] input external delay\$" $word -> delay time]} {
                set started 1
                dict set path data_start $time
            } elseif {[regexp "${step}time given to startpoint\$" $word -> delay]} {
                dict set path given $delay
            } elseif {[regexp $pin_line $word -> delay time edge pin cell]} {
                set instance [expr {$cell in {in out} ? "port $pin" : [instance_of $pin]}]
                if {!$started} {
                    if {$instance eq [dict get $path start]} {
                        set started 1
                        set launch_pin $time
                        dict set path data_start $time
                        set previous $instance
                    }
                    continue
                }
                if {$cell eq "in" || ($cell ne "out" && $instance eq $previous)} {
                    dict set path cell [expr {[dict get $path cell] + $delay}]
                    if {[regexp $repeater [lindex [split $instance /] end]]} {
                        dict set path buffers [expr {[dict get $path buffers] + $delay}]
                    }
                } else {
                    dict set path wire [expr {[dict get $path wire] + $delay}]
                }
                set previous $instance
            } elseif {[regexp "^($number)\\s+data arrival time\$" $word -> time]} {
                if {!$started} {
                    lappend faults "paths: the path to [dict get $path end] has no start in its lines"
                }
                dict set path arrival $time
                if {$launch_edge ne "" && $launch_pin ne ""} {
                    dict set path launch_latency [expr {$launch_pin - $launch_edge}]
                } elseif {$launch_edge ne "" && $network ne ""} {
                    dict set path launch_latency [expr {$network - $launch_edge}]
                }
                set state capture
                set capture_edge ""
                set capture_pin ""
                set last_pin ""
                set network ""
            } elseif {$word ne ""} {
                unparsed $line_number $line
            }
        }
        capture {
            if {$word eq "" || [regexp "${step}clock source latency\$" $word]} {
                continue
            } elseif {[regexp "${step}clock (\\S+) \\((rise|fall) edge\\)\$" $word -> delay time clock edge]} {
                dict set path capture_clock "$clock $edge"
                set capture_edge $time
            } elseif {[regexp "${step}clock network delay \\((propagated|ideal)\\)\$" $word -> delay time]} {
                set network $time
            } elseif {[regexp $pin_line $word -> delay time edge pin cell]} {
                set last_pin $time
                if {[instance_of $pin] eq [dict get $path end]} {
                    set capture_pin $time
                }
            } elseif {[regexp "${step}(.+)\$" $word -> delay time term] && $term in $capture_terms} {
                if {$term eq "clock reconvergence pessimism"} {
                    dict set path crpr $delay
                } elseif {$term eq "time borrowed from endpoint"} {
                    dict set path borrow $delay
                }
            } elseif {[regexp "^($number)\\s+data required time\$" $word -> time]} {
                dict set path required $time
                # An output's budget counts from its reference pin, the last clock pin listed.
                if {$capture_pin eq ""} {
                    set capture_pin $last_pin
                }
                if {$capture_edge ne "" && $capture_pin ne ""} {
                    dict set path capture_latency [expr {$capture_pin - $capture_edge}]
                } elseif {$capture_edge ne "" && $network ne ""} {
                    dict set path capture_latency [expr {$network - $capture_edge}]
                }
                set state summary
            } else {
                unparsed $line_number $line
            }
        }
        summary {
            if {$word eq "" || [regexp {^-+$} $word]
                    || [regexp "^($number)\\s+data (required|arrival) time\$" $word]} {
                continue
            } elseif {[regexp "^($number)\\s+slack \\((MET|VIOLATED)\\)\$" $word -> slack]} {
                dict set path slack $slack
                set state after
            } else {
                unparsed $line_number $line
            }
        }
        after {
            # Latch borrowing notes follow some paths.
            if {[regexp "^max time borrow\\s+($number)\$" $word -> limit]} {
                dict set path borrow_limit $limit
            } elseif {$word ne "" && ![regexp {^-+$} $word] && $word ne "Time Borrowing Information"
                    && ![regexp "^\[A-Za-z_0-9 \]+\\s+$number\$" $word]} {
                unparsed $line_number $line
            }
        }
    }
}
keep_path
if {![llength $paths]} {
    lappend faults "$label: no path read"
}

# Figures of each path; cell and wire delays must add up to the data path
set records {}
set seen {}
foreach path $paths {
    # An endpoint read in both reports counts once.
    set key "[dict get $path end] [dict get $path slack]"
    if {[dict exists $seen $key]} continue
    dict set seen $key 1
    dict with path {
        set data [expr {$arrival - $data_start - $given}]
        if {abs($cell + $wire - $data) > 0.05} {
            lappend faults [format "paths: %s: cell %.3f and wire %.3f ps do not make the data path's %.3f ps" \
                $end $cell $wire $data]
        }
        # Skew is the clock's whole share of the slack: capture less launch latency, with the
        # reconvergence credit, which takes back the derates on the shared part of the tree.
        set skew [expr {[info exists launch_latency] && [info exists capture_latency]
            ? [format %.1f [expr {$capture_latency - $launch_latency + $crpr}]] : "-"}]
        set total [expr {$cell + $wire}]
        set cell_share [expr {$total > 0 ? 100.0 * $cell / $total : 0.0}]
        lappend records [list $slack [dict create slack $slack start $start end $end \
            start_unit [unit_of $start $start_kind] end_unit [unit_of $end $end_kind] \
            clocks "[lindex $launch_clock 0] -> [lindex $capture_clock 0]" \
            edges "[lindex $launch_clock 1]/[lindex $capture_clock 1]" \
            cell $cell buffers $buffers wire $wire cell_share $cell_share \
            buffer_share [expr {$total > 0 ? 100.0 * $buffers / $total : 0.0}] skew $skew crpr $crpr \
            borrow [expr {$borrow_limit eq "-" ? "-" : [format %.0f/%.0f $borrow $borrow_limit]}] \
            latch [string match "*latch*" $end_kind]]]
        unset -nocomplain launch_latency capture_latency
    }
}
set records [lmap item [lsort -real -index 0 $records] {lindex $item 1}]

# A table of paths, then their classes: unit pair and clock pair, partition and link numbers folded
proc path_table {title records} {
    set lines [list $title]
    set head "%8s %-22s %-9s %-24s %-24s %7s %7s %7s %5s %5s %5s %7s %5s %7s  %s <- %s"
    set row "%8.1f %-22s %-9s %-24s %-24s %7.1f %7.1f %7.1f %5.0f %5.0f %5.0f %7s %5.1f %7s  %s <- %s"
    lappend lines [format $head slack clocks edges "start unit" "end unit" cell buffers wire cell% buf% wire% \
        skew crpr borrow endpoint startpoint]
    set classes {}
    foreach record $records {
        dict with record {
            lappend lines [format $row $slack $clocks $edges $start_unit $end_unit $cell $buffers $wire \
                $cell_share $buffer_share [expr {100.0 - $cell_share}] $skew $crpr $borrow $end $start]
            set key [regsub -all {(u_port|u_pair|lnk_clk)\d+} "$start_unit -> $end_unit, $clocks" {\1*}]
            if {![dict exists $classes $key]} {
                dict set classes $key [list 0 $slack 0.0 0.0 {}]
            }
            lassign [dict get $classes $key] members worst shares buffered skews
            if {$skew ne "-"} {
                lappend skews $skew
            }
            dict set classes $key [list [incr members] [expr {min($worst, $slack)}] \
                [expr {$shares + $cell_share}] [expr {$buffered + $buffer_share}] $skews]
        }
    }
    lappend lines "" [format "%-72s %5s %8s %6s %6s %16s" class paths worst cell% buf% "skew range"]
    # Classes keep the order of their worst path.
    dict for {key figures} $classes {
        lassign $figures members worst shares buffered skews
        set range [expr {[llength $skews] ? [format "%.1f..%.1f" [tcl::mathfunc::min {*}$skews] \
            [tcl::mathfunc::max {*}$skews]] : "-"}]
        lappend lines [format "%-72s %5d %8.1f %6.0f %6.0f %16s" $key $members $worst [expr {$shares / $members}] \
            [expr {$buffered / $members}] $range]
    }
    return $lines
}

set last [expr {$path_count - 1}]
set lines [path_table "Worst $label endpoints of $mode at $corner in ps, both levels flat, one path per endpoint" \
    [lrange $records 0 $last]]
lappend lines "Buffers are the repair buffers among the cells. Skew is the capture less the launch clock latency," \
    "with the reconvergence credit. Borrow is the time borrowed at a latch and its limit."
# A latch can borrow, so a slack near 0 at its D pin is no limit; the flops and ports follow apart.
set latches 0
foreach record [lrange $records 0 $last] {
    incr latches [dict get $record latch]
}
set edge_triggered {}
foreach record $records {
    if {![dict get $record latch]} {
        lappend edge_triggered $record
    }
}
if {$latches} {
    if {[llength $edge_triggered] < $path_count} {
        lappend faults "$label: fewer than $path_count endpoints read past the latches"
    }
    lappend lines "" {*}[path_table "Worst $label endpoints of $mode at $corner other than latches" \
        [lrange $edge_triggered 0 $last]]
}

# The partitions' eight copies fill the list, so the top's own endpoints follow apart.
set top_own {}
foreach record $records {
    if {![string match u_port* [dict get $record end_unit]] && ![dict get $record latch]} {
        lappend top_own $record
    }
}
if {[llength $top_own]} {
    lappend lines "" {*}[path_table "Worst $label endpoints of $mode at $corner outside the partitions" \
        [lrange $top_own 0 $last]]
} elseif {$level eq "top"} {
    lappend faults "$label: no endpoint outside the partitions read"
}

finish_check $check $lines
