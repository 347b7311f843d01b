# core_clk trunk segment by segment at one corner: cell delay, load, slews and wire delay of every
# net from the root mux to the regional gates and the partition pins

source $::env(FLOW_DIR)/common/read_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Wires: extracted, or estimated from the placement
set parasitics $::env(TRUNK_PARASITICS)
switch $parasitics {
    spef {
        read_spef $::env(TRUNK_SPEF)
    }
    rules {
        set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        estimate_parasitics -placement
    }
    layers {
        estimate_parasitics -placement
    }
    default {
        error "trunk segments: unknown parasitics '$parasitics'"
    }
}

proc pin_value {pin property} {
    set value [get_property [get_pins $pin] $property]
    if {![string is double -strict $value]} {
        error "trunk segments: no $property at $pin"
    }
    return $value
}

proc net_caps {net} {
    with_output_to_variable text {report_net -digits 3 $net}
    if {![regexp {Wire capacitance: ([\d.]+)} $text -> wire]
            || ![regexp {Pin capacitance: ([\d.]+)(-([\d.]+))?} $text -> pins low high]} {
        error "trunk segments: no capacitance read for $net"
    }
    return [list $wire [expr {$high ne "" ? $high : $pins}]]
}

# Trunk cells are followed to their outputs; a pair or compare gate ends its segment.
proc followed {inst} {
    set name [$inst getName]
    expr {[string match trunk_* $name] || [string match u_gate_port*.u_icg $name]
        || $name eq "u_mux_core.u_mux"}
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

set block [ord::get_db_block]
set root [$block findInst u_mux_core.u_mux]
if {$root eq "NULL"} {
    error "trunk segments: no root mux u_mux_core.u_mux"
}
set out [open $::env(TRUNK_OUT) w]
puts $out "net,driver,master,in_pin,in_slew,cell_delay,out_arrival,out_slew,wire_cap,pin_cap,span,load,load_arrival,wire_delay,load_slew"
set pending [list [list [[$root findITerm Y] getNet] core_clk]]
set rows 0
while {[llength $pending]} {
    lassign [lindex $pending 0] net parent
    set pending [lrange $pending 1 end]
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    set name [$inst getName]

    # The driver's input on the parent net
    set in_pin ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $parent} {
            set in_pin $name/[[$iterm getMTerm] getName]
        }
    }
    if {$in_pin eq ""} {
        error "trunk segments: $name has no input on $parent"
    }
    set out_pin $name/[[$driver getMTerm] getName]
    set out_arrival [pin_value $out_pin arrival_max_rise]
    set cell_delay [expr {$out_arrival - [pin_value $in_pin arrival_max_rise]}]
    lassign [net_caps [$net getName]] wire_cap pin_cap

    # Span of the net: half the perimeter of its pins' box
    lassign [$inst getLocation] x y
    set xs [list $x]
    set ys [list $y]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        lassign [$load getLocation] x y
        lappend xs $x
        lappend ys $y
        lappend loads [$load getName]/[[$iterm getMTerm] getName]
        if {[followed $load]} {
            foreach output [$load getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [$net getName]]
                }
            }
        }
    }
    set span [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    foreach load $loads {
        set arrival [pin_value $load arrival_max_rise]
        puts $out [format "%s,%s,%s,%s,%.2f,%.2f,%.2f,%.2f,%.2f,%.2f,%.1f,%s,%.2f,%.2f,%.2f" [$net getName] $name \
            [[$inst getMaster] getName] $in_pin [pin_value $in_pin slew_max_rise] $cell_delay $out_arrival \
            [pin_value $out_pin slew_max_rise] $wire_cap $pin_cap $span $load $arrival \
            [expr {$arrival - $out_arrival}] [pin_value $load slew_max_rise]]
        incr rows
    }
}
close $out
if {$rows < 25} {
    error "trunk segments: only $rows loads found below the root mux"
}
puts "trunk segments: $rows loads written to $::env(TRUNK_OUT)"
