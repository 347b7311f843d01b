# Kit views at one corner and the routed netlists of both levels, timed as one design

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 3}]

set faults {}
set level [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : "top"}]
set corner $::env(FLOW_CORNER)
set reports $::env(FLOW_REPORTS)
file mkdir $reports

proc input_file {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flat read: $name names no file"
    }
    if {![file readable $::env($name)]} {
        error "flat read: $::env($name) is missing"
    }
    return $::env($name)
}

# Liberty at the session's corner
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    # FF has a second, later SIMPLE file; the earlier one matches the slow corner's release.
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib.gz]] 0]
    }
}
# The SRAM has a typical view only; the SDC derates it.
read_liberty $lib_dir/fakeram_256x128.lib

# Netlists and parasitics
# No LEF is read, so fill and tap cells become empty boxes, which carry no timing.
set port_netlist [input_file FLOW_PORT_NETLIST]
set port_spef [input_file FLOW_PORT_SPEF]
set partitions {}
if {$level eq "top"} {
    read_verilog [input_file FLOW_TOP_NETLIST]
    read_verilog $port_netlist
    link_design -hier dtrig_top
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] eq "dtrig_port" && [get_property $cell is_hierarchical]} {
            lappend partitions [get_full_name $cell]
        }
    }
    if {[llength $partitions] != 8} {
        lappend faults "netlist: [llength $partitions] partitions linked from the partition's netlist, not 8"
    }
    if {[info exists ::env(FLOW_TOP_SPEF)] && $::env(FLOW_TOP_SPEF) ne ""} {
        read_spef [input_file FLOW_TOP_SPEF]
    } else {
        lappend faults "parasitics: no top SPEF given, so the top's wires are not timed"
    }
    foreach partition $partitions {
        read_spef -path $partition $port_spef
    }
} elseif {$level eq "port"} {
    read_verilog $port_netlist
    link_design -hier dtrig_port
    read_spef $port_spef
} else {
    error "flat read: level $level is neither top nor port"
}

# Every driver with loads must have its wire from the SPEF files.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare 0
set partial 0
set section ""
foreach line [split $annotation \n] {
    set word [string trim $line]
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $word -> count part]} {
        set section [expr {$part eq "" ? "bare" : "partial"}]
    } elseif {$word ne ""} {
        set pin [get_pins -quiet $word]
        if {$pin eq "" && [get_ports -quiet $word] ne ""} {
            set pin [get_ports $word]
            set net [get_nets -quiet $word]
        } elseif {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
        } else {
            lappend faults "parasitics: unparsed line '$word'"
            continue
        }
        if {$section eq "partial"} {
            incr partial
        } elseif {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
            incr bare
        }
    }
}
if {$bare} {
    lappend faults "parasitics: $bare drivers with loads have no wire in the SPEF files"
}
if {$partial} {
    lappend faults "parasitics: $partial drivers reach only part of their loads through the SPEF files"
}

# Leaf pins that a pin's signal reaches first: the pin itself, or for a hierarchical pin the
# cell inputs on its net inside the instance
proc leaf_loads {pin} {
    if {![get_property $pin is_hierarchical]} {
        return [list $pin]
    }
    set loads {}
    foreach net [get_nets -quiet [get_full_name $pin]] {
        foreach load [get_pins -quiet -of_objects $net] {
            if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"} {
                lappend loads $load
            }
        }
    }
    return $loads
}

proc read_text {path} {
    if {![file readable $path]} {
        error "flat read: $path is missing"
    }
    set source [open $path]
    set text [read $source]
    close $source
    return $text
}

# Read a derived SDC and count its lines that match nothing as faults
proc read_checked {path name} {
    with_output_to_variable log { set failed [catch {read_sdc $path} message] }
    puts -nonewline $log
    if {$failed} {
        error "constraints: $message"
    }
    set dropped [regexp -all -line {not found|matched no|no objects|match nothing|no path can} $log]
    if {$dropped} {
        lappend ::faults "constraints: $dropped lines of $name match nothing in the flat design"
    }
}

# Constraints, in the order given
# A partition pin is hierarchical in this read, so no path starts or ends there. An exception
# from or to such a pin is read as one through it, and the partition's own flop starts or ends
# the path.
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
    set kept {}
    foreach line [split [read_text $sdc] \n] {
        foreach {option side pattern} [regexp -all -inline -- {-(from|to) \[get_pins ([^\]]+)\]} $line] {
            set pins [get_pins -quiet $pattern]
            if {[llength $pins] && 0 ni [lmap pin $pins { get_property $pin is_hierarchical }]} {
                set line [string map [list $option "-through \[get_pins $pattern\]"] $line]
            }
        }
        lappend kept $line
    }
    set flat_sdc $reports/$check.[file tail $sdc]
    set sink [open $flat_sdc w]
    puts $sink [join $kept \n]
    close $sink
    read_checked $flat_sdc [file tail $sdc]
}

# Crossings inside the partitions
# The top's constraints see a partition as a block, so the crossings inside it have no exception
# there. Every exception of the partition's own constraints that names clocks alone is read again
# for each partition, with the top clocks that reach the partition's clock pins in its place.
if {$level eq "top"} {
    set port_sdc [input_file FLOW_PORT_SDC]
    set values {}
    set sources {}
    set exceptions {}
    foreach line [split [read_text $port_sdc] \n] {
        if {[regexp {^\s*set\s+(\w+)\s+(-?[\d.]+)\s*$} $line -> name value]} {
            lappend values "set $name $value"
        } elseif {[regexp {^\s*set\s+(\w+)\s+\$::env\((\w+)\)\s*$} $line -> name variable]} {
            # The grade's periods come from the environment, as in the partition's own read.
            if {[info exists ::env($variable)]} {
                lappend values "set $name $::env($variable)"
            } else {
                lappend faults "constraints: [file tail $port_sdc] needs $variable, which is not set"
            }
        } elseif {[regexp {^\s*create_clock\s.*-name\s+(\S+)\s.*\[get_ports ([^\]]+)\]\s*$} $line -> name pattern]} {
            dict set sources $name $pattern
        } elseif {[regexp {^\s*set_(max_delay|min_delay|false_path|multicycle_path)\s} $line]} {
            if {[regexp {\\$} $line]} {
                lappend faults "constraints: a continued exception in [file tail $port_sdc] is not read"
            } elseif {![regexp {get_(ports|pins|cells|nets)} $line]} {
                lappend exceptions $line
            }
        }
    }
    set promoted $values
    foreach partition $partitions {
        set names {}
        dict for {name pattern} $sources {
            set clocks {}
            foreach pin [get_pins -quiet $partition/$pattern] {
                foreach load [leaf_loads $pin] {
                    foreach clock [get_property $load clocks] {
                        lappend clocks [get_name $clock]
                    }
                }
            }
            dict set names $name [lsort -unique $clocks]
        }
        foreach line $exceptions {
            foreach {whole name} [regexp -all -inline {\[get_clocks ([^\]]+)\]} $line] {
                if {![dict exists $names $name] || ![llength [dict get $names $name]]} {
                    lappend faults "constraints: no top clock reaches the pin of $partition's clock $name"
                    set line ""
                    break
                }
                set line [string map [list $whole "\[get_clocks {[dict get $names $name]}\]"] $line]
            }
            if {$line ne ""} {
                lappend promoted $line
            }
        }
    }
    set flat_sdc $reports/$check.partition_crossings.sdc
    set sink [open $flat_sdc w]
    puts $sink [join $promoted \n]
    close $sink
    read_checked $flat_sdc "the partition crossings"
}
set_propagated_clock [all_clocks]

# {early late} arrival of the clock's rising source edge at a pin, whichever way the pin turns
proc clock_arrival {pin clock} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set head "([get_name $clock] ^) "
    foreach line [split $text \n] {
        if {[string first $head $line] != 0} continue
        foreach {whole edge early late} [regexp -inline -all {([rf]) (-?[\d.]+):(-?[\d.]+)} $line] {
            return [list $early $late]
        }
    }
    return {}
}

# The report, then the verdict: every fault of the read and of the check fails it
proc finish_check {name lines} {
    set report [open $::reports/$name.rpt w]
    foreach line $lines {
        puts $report $line
        puts $line
    }
    foreach fault $::faults {
        puts $report "fault: $fault"
        puts "fault: $fault"
    }
    set verdict [expr {[llength $::faults] ? "FAIL" : "PASS"}]
    puts $report "$name: $verdict"
    puts "$name: $verdict"
    close $report
    if {[llength $::faults]} {
        exit 1
    }
}
