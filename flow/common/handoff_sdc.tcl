# Standalone constraints of one mode at one corner, from the final netlist and its parasitics

source $::env(FLOW_DIR)/common/handoff_read.tcl
set mode $::env(FLOW_MODE)
set output $::env(FLOW_OUTPUT_SDC)

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/constraints.tcl
set_propagated_clock [all_clocks]
# The parasitics are read again, so that the ports' drive and load reach the reduced wire models.
read_spef $::env(FLOW_SPEF)

set raw $output.raw
write_sdc -no_timestamp -digits 4 $raw

set source [open $raw]
set lines [split [string trimright [read $source] \n] \n]
close $source

# Source latency of each clock, {min max}
set latencies {}
foreach line $lines {
    if {[string match "create_clock *-waveform*" $line]} {
        error "standalone constraints: a clock with its own waveform is not resolved: $line"
    }
    if {![string match "set_clock_latency -source *" $line]} continue
    if {![regexp {^set_clock_latency -source (-min |-max )?(-?[\d.]+) \[get_clocks \{([^\}]+)\}\]$} $line -> side value clock]} {
        error "standalone constraints: unparsed source latency: $line"
    }
    if {![dict exists $latencies $clock]} {
        dict set latencies $clock {0.0 0.0}
    }
    foreach index [expr {$side eq "-min " ? 0 : $side eq "-max " ? 1 : {0 1}}] {
        dict set latencies $clock [lreplace [dict get $latencies $clock] $index $index $value]
    }
}

# Early and late arrival of the clock's rising edge at a register clock pin
proc reference_arrival {pin clock} {
    sta::redirect_string_begin
    report_arrival -digits 4 [get_pins $pin]
    set text [sta::redirect_string_end]
    set head "($clock ^) r "
    foreach line [split $text \n] {
        if {[string first $head $line] == 0 && [scan [string range $line [string length $head] end] %f:%f early late] == 2} {
            return [list $early $late]
        }
    }
    error "standalone constraints: no rising $clock arrival at $pin"
}

# Port delays with a reference pin become plain numbers at this corner. An input's delay gains the
# pin's arrival and an output's loses it, late for -max and early for -min. The timer adds the
# clock's source latency to a plain port delay as well, the late one to an input's -max and an
# output's -min and the early one to the others, so that part of the arrival is left out.
set references {}
set kept {}
foreach line $lines {
    if {[regexp {^# (generated-by|libraries):} $line]} continue
    regsub { -library \S+} $line {} line
    regsub -all {(\[get_lib_cells \{)[^/\}]+/} $line {\1*/} line
    if {[string first -reference_pin $line] < 0} {
        lappend kept $line
        if {[string match "current_design *" $line]} {
            lappend kept "set_units -time ps -capacitance fF"
            lappend kept "set_operating_conditions -analysis_type on_chip_variation"
        }
        continue
    }
    set pattern {^(set_input_delay|set_output_delay) (-?[\d.]+) -clock \[get_clocks \{([^\}]+)\}\] (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$}
    if {![regexp $pattern $line -> command value clock options pin ports] || [string match *-clock_fall* $options]} {
        error "standalone constraints: unparsed port delay: $line"
    }
    if {![dict exists $references $clock $pin]} {
        dict set references $clock $pin [reference_arrival $pin $clock]
    }
    lassign [dict get $references $clock $pin] early late
    lassign [expr {[dict exists $latencies $clock] ? [dict get $latencies $clock] : {0.0 0.0}}] source_early source_late
    set sides [expr {[string match *-min* $options] ? "min" : [string match *-max* $options] ? "max" : "min max"}]
    regsub -all {\-(min|max) } $options {} options
    foreach side $sides {
        if {$command eq "set_input_delay"} {
            set number [expr {$side eq "max" ? $value + $late - $source_late : $value + $early - $source_early}]
        } else {
            set number [expr {$side eq "max" ? $value - $late + $source_early : $value - $early + $source_late}]
        }
        lappend kept [format "%s %.4f -clock \[get_clocks {%s}\] -%s %s%s" $command $number $clock $side $options $ports]
    }
}

# Header
set mode_names {func "functional mode" shift "scan shift"}
set core_period $::env(CORE_PERIOD_PS)
set grade [regsub {(\d)(\d{3})$} [expr {round(1e6 / $core_period)}] {\1,\2}]
set header {}
lappend header "# $top, [dict get $mode_names $mode], at $corner (times in ps, loads in fF)"
lappend header "# The $grade MHz grade: core_clk $core_period ps, lnk_clk $::env(LINK_PERIOD_PS) ps"
lappend header "# Written from the final netlist and its parasitics with the project's constraints. The port"
lappend header "# budgets there count from the clock arrival at the register nearest the clock's mean arrival."
lappend header "# Here they are plain numbers that hold these arrivals at $corner (early and late, ps):"
dict for {clock pins} $references {
    dict for {pin arrival} $pins {
        lappend header [format "#   %-10s %7.1f %7.1f  %s" $clock {*}$arrival $pin]
    }
}

set sink [open $output w]
puts $sink [join [concat $header $kept] \n]
close $sink
file delete $raw
puts "standalone constraints: [dict size $references] clocks resolved, [llength $kept] lines"
