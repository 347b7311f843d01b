# Scan chains stitched by location after global placement

source $::env(FLOW_DIR)/common/read.tcl
source $::env(FLOW_DIR)/$::env(FLOW_TOP)/settings.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set lockup_master [$db findMaster $scan_lockup_cell]
set input_buffer_master [$db findMaster $scan_input_buffer]
set units_per_um [$block getDbUnitsPerMicron]

# Spare flops
# A spare's scan input is tied until a fix puts it into a chain, so it is known by that connection
# and not by its name, which a used spare keeps.
proc tied_scan_input {inst} {
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Clock port behind a clock pin, through any buffers the tree has
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set source ""
        foreach pin [[$driver getInst] getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { set source $pin; break }
        }
        if {$source eq ""} { return "" }
        set net [$source getNet]
    }
    return ""
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by clock port
# A synchronizer's first stage travels with its second, so that its output feeds only that flop.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[tied_scan_input $inst]} continue
    set port [clock_port_of [$inst findITerm CLK]]
    if {$port ni $scan_clock_ports} {
        error "scan: [$inst getName] is clocked from '$port', which is no scan clock port"
    }
    dict set flops [$inst getName] [list $inst $port]
}

proc glob_quote {text} {
    return [string map {\\ \\\\ * \\* ? \\? [ \\[ ] \\]} $text]
}

set units {}
set paired 0
dict for {name entry} $flops {
    if {[regexp {^(.*\.)stage2\$} $name]} continue
    set members [list $name]
    if {[regexp {^(.*\.)stage1\$} $name -> prefix]} {
        foreach candidate [dict keys $flops "[glob_quote $prefix]stage2\$*"] {
            lappend members $candidate
            incr paired
        }
    }
    lappend units $members
}
dict for {name entry} $flops {
    if {![regexp {^(.*\.)stage2\$} $name -> prefix]} continue
    if {[llength [dict keys $flops "[glob_quote $prefix]stage1\$*"]] == 0} {
        lappend units [list $name]
    }
}
puts "scan: [dict size $flops] flops in [llength $units] units, $paired synchronizer pairs kept together"

# Balanced columns
# The units are cut into as many columns as there are chains, each with the same number of flops.
set by_x {}
foreach members $units {
    lassign [centre_of [lindex [dict get $flops [lindex $members 0]] 0]] x y
    lappend by_x [list $x $y $members]
}
set by_x [lsort -integer -index 0 $by_x]
set total [dict size $flops]
set columns [lrepeat $scan_chain_count {}]
set taken 0
foreach item $by_x {
    set chain [expr {min($scan_chain_count - 1, $taken * $scan_chain_count / $total)}]
    lset columns $chain [concat [lindex $columns $chain] [list $item]]
    incr taken [llength [lindex $item 2]]
}

# Chain order
# Inside a column the flops of one clock port follow each other, row band by row band in alternating
# direction, so that a chain changes clock tree at most once per port it meets.
set band [expr {round($scan_band_um * $units_per_um)}]
proc serpentine {items band} {
    set keyed {}
    foreach item $items {
        lassign $item x y members
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $members]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order {*}[lindex $item 2]
    }
    return $order
}

# Chain end
# The output port must not hang on a synchronizer stage, nor on a flop that feeds another clock's
# flops, since the crossing check then finds the port on the crossing. The last flop of the chain
# that is neither moves to the end.
proc crossing_free {name flops} {
    if {[regexp {\.stage[12]\$} $name]} { return 0 }
    lassign [dict get $flops $name] inst port
    set nets [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set cell [$load getInst]
                set other [$cell getName]
                if {[dict exists $flops $other]} {
                    if {[lindex [dict get $flops $other] 1] ne $port} { return 0 }
                    continue
                }
                foreach pin [$cell getITerms] {
                    if {[$pin isOutputSignal]} { lappend next [$pin getNet] }
                }
            }
        }
        set nets $next
    }
    return 1
}

proc settle_chain_end {order flops} {
    set port [lindex [dict get $flops [lindex $order end]] 1]
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set name [lindex $order $index]
        if {[lindex [dict get $flops $name] 1] ne $port} break
        if {[crossing_free $name $flops]} {
            return [concat [lreplace $order $index $index] [list $name]]
        }
    }
    error "scan: no flop of $port can end the chain that ends on [lindex $order end]"
}

# No functional path joins lnk_clk and ring_clk, and the constraints time none, so no chain may
# pass from one of their trees straight to the other. A column that holds flops of both puts the
# first half of its core_clk flops between them and the second half after.
set chains {}
foreach column $columns {
    set groups {}
    foreach port $scan_clock_ports {
        set group {}
        foreach item $column {
            if {[lindex [dict get $flops [lindex $item 2 0]] 1] eq $port} { lappend group $item }
        }
        dict set groups $port [serpentine $group $band]
    }
    set order {}
    if {[llength [dict get $groups lnk_clk]] && [llength [dict get $groups ring_clk]]} {
        set core [dict get $groups core_clk]
        set half [expr {[llength $core] / 2}]
        if {$half == 0} {
            error "scan: a column holds lnk_clk and ring_clk flops and too few core_clk flops to part them"
        }
        lappend order {*}[dict get $groups lnk_clk] {*}[lrange $core 0 [expr {$half - 1}]] \
            {*}[dict get $groups ring_clk] {*}[lrange $core $half end]
        puts "scan: a column holds lnk_clk and ring_clk flops, parted by $half core_clk flops"
    } else {
        foreach port $scan_clock_ports {
            lappend order {*}[dict get $groups $port]
        }
    }
    lappend chains [settle_chain_end $order $flops]
}

foreach order $chains {
    set previous ""
    foreach name $order {
        set port [lindex [dict get $flops $name] 1]
        if {[lsort [list $previous $port]] eq {lnk_clk ring_clk}} {
            error "scan: a chain passes from $previous to $port at $name"
        }
        set previous $port
    }
}

# Stitching
# SDFH has only QN, so every flop inverts the chain; the report gives each element's parity.
proc net_named {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

set report [open $::env(FLOW_REPORTS)/scan_chains.rpt w]
puts $report [format "%-6s %-6s %-9s %-9s %s" chain index clock inverted element]
set latches 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set order [lindex $chains $chain]

    # Input buffer at the chain head
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$in_port getNet]
    set buffer [odb::dbInst_create $block $input_buffer_master "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $in_net
    set previous_net [net_named $block "scan_chain_${chain}_0"]
    [$buffer findITerm Y] connect $previous_net
    lassign [centre_of [lindex [dict get $flops [lindex $order 0]] 0]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set previous_port [lindex [dict get $flops [lindex $order 0]] 1]
    set previous_clock ""

    set index 0
    set inverted 0
    foreach name $order {
        lassign [dict get $flops $name] inst port
        if {$port ne $previous_port} {
            # Lockup latch on the leaving flop's clock, open while that clock is low
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$latches"]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect $previous_clock
            set previous_net [net_named $block "scan_lockup_${chain}_${latches}_q"]
            [$latch findITerm Q] connect $previous_net
            lassign [centre_of $inst] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            puts $report [format "%-6d %-6d %-9s %-9d %s" $chain $index $previous_port $inverted [$latch getName]]
            incr latches
            incr index
        }
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $previous_net
        set qn [$inst findITerm QN]
        if {[$qn getNet] eq "NULL"} {
            $qn connect [net_named $block "scan_chain_${chain}_[expr {$index + 1}]"]
        }
        set previous_net [$qn getNet]
        set previous_clock [[$inst findITerm CLK] getNet]
        set previous_port $port
        set inverted [expr {!$inverted}]
        puts $report [format "%-6d %-6d %-9s %-9d %s" $chain $index $port $inverted $name]
        incr index
    }

    # The output port keeps its buffer, now fed by the chain instead of the constant
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [$out_net getFirstOutput]
    if {$driver eq "NULL"} {
        error "scan: scan_out\[$chain\] has no driver"
    }
    set driver_input [[$driver getInst] findITerm A]
    set constant [$driver_input getNet]
    $driver_input disconnect
    $driver_input connect $previous_net
    if {$constant ne "NULL" && [llength [$constant getITerms]] == 1} {
        set tie [[$constant getFirstOutput] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $constant
    }
    puts [format "scan: chain %d holds %d flops, ends inverted %d" $chain [llength $order] $inverted]
}
close $report
puts "scan: $latches lockup latches"

# Legal placement and the loads the chains add
source $::env(FLOW_DIR)/common/constraints.tcl
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

global_connect
write_db $::env(FLOW_OUTPUT_DB)
