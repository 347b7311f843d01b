# The top's Liberty model against its flat layout, on paths from a few ports of each interface

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
set corner $::env(FLOW_CORNER)
set side $::env(FLOW_SIDE)
set reports $::env(FLOW_REPORTS)
set handoff_sdc $::env(FLOW_SDC)
file mkdir $reports

# Port and its clock
set samples {
    {ppi0_rx_data[0] lnk_clk0} {ppi3_rx_valid[2] lnk_clk3} {ppi7_rx_active[1] lnk_clk7}
    {tbase[0] core_clk} {tbase[23] core_clk} {tbase[47] core_clk}
    {trig_valid core_clk} {trig_time[0] core_clk} {trig_port[2] core_clk}
    {ring_in_frame ring_clk} {ring_in_data[5] ring_clk}
    {ring_out_frame ring_clk} {ring_out_data[3] ring_clk}
}

proc read_text {path} {
    if {![file readable $path]} {
        error "model against layout: $path is missing"
    }
    set source [open $path]
    set text [read $source]
    close $source
    return $text
}

# Clocks, mode, derates and loads of the hand-off constraints, and every sampled port at 0 from
# its clock. The model carries the derates in its tables, so it takes none.
proc write_constraints {path derated} {
    set kept {}
    foreach line [split [read_text $::handoff_sdc] \n] {
        if {[regexp {^(create_clock|set_load) } $line] || ($derated && [regexp {^(set_case_analysis|set_timing_derate) } $line])} {
            lappend kept $line
        }
    }
    if {![llength [lsearch -all -regexp $kept {^create_clock }]]} {
        error "model against layout: no clock in $::handoff_sdc"
    }
    foreach sample $::samples {
        lassign $sample port clock
        set command [expr {[string match *_out_* $port] || [string match trig_* $port] ? "set_output_delay" : "set_input_delay"}]
        lappend kept "$command 0 -clock \[get_clocks {$clock}\] \[get_ports {$port}\]"
    }
    set sink [open $path w]
    puts $sink [join $kept \n]
    close $sink
}

# Setup and hold values of an input (the model's check at zero slew), or the late and early
# delay from the clock port to an output (its arc at the constraints' load), in ps
proc measure {port clock} {
    set found {}
    set period [get_property [get_clocks $clock] period]
    foreach {side label} {max late min early} {
        if {[get_property [get_ports $port] direction] eq "input"} {
            set ends [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $side]
        } else {
            set ends [find_timing_paths -to [get_ports $port] -path_delay $side]
        }
        if {![llength $ends]} {
            error "model against layout: no $side path at $port"
        }
        set end [lindex $ends 0]
        if {[get_property [get_ports $port] direction] eq "input"} {
            set slack [expr {[$end slack] * 1e12}]
            set value [expr {$side eq "max" ? $period - $slack : -$slack}]
            set far [$end pin]
        } else {
            set value [expr {[[$end path] arrival] * 1e12}]
            set far [get_property $end startpoint]
        }
        set cell [expr {[get_property $far is_port] ? "" : [get_property [get_cells -of_objects $far] ref_name]}]
        lappend found $label [format %.2f $value] $cell
    }
    return $found
}

if {$side eq "flat"} {
    set check model_vs_layout.flat.$corner
    set ::env(FLOW_SDC) $reports/$check.constraints.sdc
    write_constraints $::env(FLOW_SDC) 1
    source [file dirname [info script]]/read_flat.tcl

    set lines {}
    foreach sample $samples {
        lassign $sample port clock
        lappend lines [list $port $clock {*}[measure $port $clock]]
    }
    finish_check $check $lines
    exit 0
}

# The model in a wrapper with the top's ports
set check model_vs_layout.$corner
read_liberty [file normalize $::env(FLOW_MODEL_LIB)]
set names {}
set declarations {}
foreach line [split [read_text $::env(FLOW_TOP_NETLIST)] \n] {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
        lappend names $name
        lappend declarations [string trim $line]
    } elseif {[llength $names] && [regexp {^\s*(wire|\w+\s+\S+\s*\()} $line]} {
        break
    }
}
if {![llength $names]} {
    error "model against layout: no ports in $::env(FLOW_TOP_NETLIST)"
}
set wrapper $reports/$check.v
set sink [open $wrapper w]
puts $sink "module dtrig_top_model ([join $names {, }]);"
puts $sink [join $declarations \n]
puts $sink "dtrig_top u_model ([join [lmap name $names { format .%s(%s) $name $name }] {, }]);"
puts $sink "endmodule"
close $sink
read_verilog $wrapper
link_design dtrig_top_model

write_constraints $reports/$check.constraints.sdc 0
read_sdc $reports/$check.constraints.sdc
# Propagated clocks take the model's clock tree paths as the latency inside it.
set_propagated_clock [all_clocks]

# Flat figures from the other session
set flat {}
set text [read_text $reports/model_vs_layout.flat.$corner.rpt]
if {![string match "*model_vs_layout.flat.$corner: PASS*" $text]} {
    error "model against layout: the flat session did not pass"
}
foreach line [split $text \n] {
    if {[llength $line] == 8 && [string is double -strict [lindex $line 3]]} {
        dict set flat [lindex $line 0] [lrange $line 2 end]
    }
}

# The model timed as written, then with the constraints' derates on it as well
set plain {}
foreach sample $samples {
    lassign $sample port clock
    dict set plain $port [measure $port $clock]
}
foreach line [split [read_text $handoff_sdc] \n] {
    if {[regexp {^set_timing_derate } $line]} {
        eval $line
    }
}

# The SRAM has a typical view only, so a path that starts or ends at it is an estimate at SS and FF.
set lines {}
lappend lines [format "%-18s %-9s %-13s %8s %8s %8s %8s %8s  %s" port clock check layout model diff derated diff note]
foreach sample $samples {
    lassign $sample port clock
    if {![dict exists $flat $port]} {
        error "model against layout: no flat figure for $port"
    }
    set input [expr {[get_property [get_ports $port] direction] eq "input"}]
    foreach {label value cell} [dict get $plain $port] {- derated -} [measure $port $clock] \
            {- flat_value flat_cell} [dict get $flat $port] {
        set name [expr {$input ? ($label eq "late" ? "setup" : "hold") : ($label eq "late" ? "delay, late" : "delay, early")}]
        set note [expr {$flat_cell eq "fakeram_256x128" ? "estimate (SRAM)" : ""}]
        lappend lines [format "%-18s %-9s %-13s %8.1f %8.1f %8.1f %8.1f %8.1f  %s" $port $clock $name $flat_value $value \
            [expr {$value - $flat_value}] $derated [expr {$derated - $flat_value}] $note]
    }
}
set report [open $reports/$check.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
