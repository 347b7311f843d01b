# core_clk trunk: root buffer, a driven wire to the die centre and a balanced tree of buffers to
# the seventeen regional gates, each gate moved to its leaf and its enable flop beside it

source $::env(FLOW_DIR)/common/read_corners.tcl
source $::env(FLOW_DIR)/dtrig_top/settings.tcl
source $::env(FLOW_DIR)/common/checks.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc inst_named {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "trunk: no instance $name"
    }
    return $inst
}

proc move_to {inst x y} {
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
}

# A buffer at (x, y) from the driver's net to a new net
proc trunk_buffer {name master_name in_net x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $in_net
    # Net and cell names differ, since a netlist reader takes a shared name for a clash.
    set out_net [odb::dbNet_create $block ${name}_clk]
    $out_net setSigType CLOCK
    [$inst findITerm Y] connect $out_net
    move_to $inst $x $y
    $inst setDoNotTouch 1
    return $out_net
}

# Geometry
# Column c holds partitions c (north) and c + 4 (south) and bank pairs c and c + 4. The
# partitions' core_clk pins face the SRAM row, and each pair's logic sits in the channel between
# its two SRAMs.
proc centre_x {inst} {
    set box [$inst getBBox]
    microns [expr {([$box xMin] + [$box xMax]) / 2}]
}

set pin_x {}
set pin_y {}
for {set port 0} {$port < 8} {incr port} {
    set pin [[inst_named u_port$port] findITerm core_clk]
    set box [$pin getBBox]
    dict set pin_x $port [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    dict set pin_y $port [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set channel_x {}
set sram_top 0
set sram_bottom 1e9
for {set pair 0} {$pair < 8} {incr pair} {
    set west [inst_named u_pair$pair.u_reference.u_ram]
    set east [inst_named u_pair$pair.u_shadow.u_ram]
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set left [expr {min([$west_box xMax], [$east_box xMax])}]
    set right [expr {max([$west_box xMin], [$east_box xMin])}]
    dict set channel_x $pair [microns [expr {($left + $right) / 2}]]
    set sram_top [expr {max($sram_top, [microns [$west_box yMax]])}]
    set sram_bottom [expr {min($sram_bottom, [microns [$west_box yMin]])}]
}
set middle_y [expr {($sram_top + $sram_bottom) / 2}]
set die_centre_x [expr {[microns [[$block getDieArea] xMax]] / 2}]
# Partition gates stand one row off the partition edge, beside the pin
set gate_offset 1.5

# Root
# The clock mux sits at the core_clk pin, and the root buffer right after it.
set root_mux [inst_named u_mux_core.u_mux]
set root_net [[$root_mux findITerm Y] getNet]
set core_pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set core_pin_y [microns [expr {([$core_pin_box yMin] + [$core_pin_box yMax]) / 2}]]
move_to $root_mux 1.0 $core_pin_y
move_to [inst_named u_mux_core.u_sel_inv] 1.0 [expr {$core_pin_y + 0.27}]

# Loads of the root net today: the gates and the ungated registers
set gates {}
set free_loads {}
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict set gates [$inst getName] $iterm
    } else {
        lappend free_loads $iterm
    }
}
if {[dict size $gates] != 17} {
    error "trunk: the root net reaches [dict size $gates] gates, expected 17"
}
foreach iterm [concat [dict values $gates] $free_loads] {
    $iterm disconnect
}

# Trunk to the centre, then west and east halves, then one buffer for each column
set net_root [trunk_buffer trunk_root $trunk_root_buffer $root_net 3.0 $core_pin_y]
set repeater_x [expr {([dict get $channel_x 4] + [dict get $channel_x 1]) / 2}]
set net_mid [trunk_buffer trunk_west_repeater $trunk_buffer $net_root $repeater_x $middle_y]
set compare_x [expr {([dict get $channel_x 5] + [dict get $channel_x 2]) / 2}]
set net_centre [trunk_buffer trunk_centre $trunk_buffer $net_mid $compare_x $middle_y]

# Each half buffer stands in the channel of the inner pair of its half, between its two columns
set net_half(west) [trunk_buffer trunk_half_west $trunk_buffer $net_centre [dict get $channel_x 1] $middle_y]
set net_half(east) [trunk_buffer trunk_half_east $trunk_buffer $net_centre [dict get $channel_x 6] $middle_y]

# A column buffer stands in the channel of the column's pair nearer the die centre
set column_pair {0 4 1 5 2 2 3 3}
for {set column 0} {$column < 4} {incr column} {
    set half [expr {$column < 2 ? "west" : "east"}]
    set pair [lindex $column_pair [expr {2 * $column + 1}]]
    set net_column($column) [trunk_buffer trunk_column_$column $trunk_buffer $net_half($half) \
        [dict get $channel_x $pair] [expr {$middle_y + 2.0}]]
}

# Gates at the leaves
# A partition gate stands beside its partition's core_clk pin, a pair gate in its pair's channel.
# Each gate's enable flop, and the inverter that its QN output needs, moves beside it.
proc enable_cells {gate} {
    set cells {}
    set net [[$gate findITerm ENA] getNet]
    for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        lappend cells $inst
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            return $cells
        }
        set net [[$inst findITerm A] getNet]
    }
    error "trunk: no enable flop found ahead of [$gate getName]"
}

proc place_gate {gate_name net x y} {
    set gate [inst_named $gate_name]
    [$gate findITerm CLK] connect $net
    move_to $gate $x $y
    $gate setDoNotTouch 1
    set offset 1.0
    foreach cell [enable_cells $gate] {
        move_to $cell [expr {$x + $offset}] $y
        set offset [expr {$offset + 1.0}]
    }
}

for {set port 0} {$port < 8} {incr port} {
    set column [expr {$port % 4}]
    set y [dict get $pin_y $port]
    set y [expr {$port < 4 ? $y - $gate_offset : $y + $gate_offset}]
    place_gate u_gate_port$port.u_icg $net_column($column) [dict get $pin_x $port] $y
}
for {set pair 0} {$pair < 8} {incr pair} {
    set column [expr {$pair % 4}]
    set y [expr {$pair < 4 ? $middle_y + 8.0 : $middle_y - 8.0}]
    place_gate u_gate_pair$pair.u_icg $net_column($column) [dict get $channel_x $pair] $y
}

# The compare gate is near the centre, so a short chain of buffers brings it level with the others
set net $net_centre
for {set stage 0} {$stage < $compare_delay_stages} {incr stage} {
    set net [trunk_buffer trunk_compare_$stage $trunk_buffer $net $compare_x [expr {$middle_y - 4.0 - $stage}]]
}
place_gate u_gate_compare.u_icg $net $compare_x [expr {$middle_y - 10.0}]

# Ungated registers
# The controller, the timebase register and the crossings that wake a region hang on their own
# branch from the centre, which the tree builder extends. Its delay is brought level with the gated
# trees after the tree is built.
set net_free [trunk_buffer trunk_free $trunk_buffer $net_centre $compare_x [expr {$middle_y + 4.0}]]
foreach iterm $free_loads {
    $iterm connect $net_free
}
puts [format "trunk: root net had %d gates and %d ungated loads" [dict size $gates] [llength $free_loads]]
puts [format "trunk: centre at %.2f um, middle of the SRAM row at %.2f um" $compare_x $middle_y]

# scan_clk distribution
# Repair buffered scan_clk as one chain past every clock mux, so that in shift the core root saw it
# about 470 ps late and the ring root far earlier, and the chain's ends missed the port budgets by
# up to 0.58 ns. The chain is taken out: the core and ring muxes beside the pin take scan_clk
# straight from it, and each link clock mux gets a buffer of its own, fed along the middle of the
# die by a spine of buffers like the trunk's.
set scan_net [[$block findBTerm scan_clk] getNet]
set scan_loads {}
set chain_cells {}
set pending [list $scan_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match {BUF*} [[$inst getMaster] getName]]} {
            lappend chain_cells $inst
            lappend pending [[$inst findITerm Y] getNet]
        } else {
            lappend scan_loads $iterm
        }
    }
}
foreach iterm $scan_loads {
    $iterm disconnect
}
foreach inst $chain_cells {
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$out ne $scan_net && [llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
        odb::dbNet_destroy $out
    }
}
set spine_x [list 3.0 $repeater_x $compare_x [dict get $channel_x 6]]
set spine_nets {}
set net $scan_net
for {set stage 0} {$stage < [llength $spine_x]} {incr stage} {
    set net [trunk_buffer scan_spine_$stage $trunk_buffer $net [lindex $spine_x $stage] [expr {$middle_y - 2.0}]]
    lappend spine_nets $net
}
set link_muxes 0
foreach iterm $scan_loads {
    set inst [$iterm getInst]
    if {![regexp {^u_mux_lnk(\d+)\.} [$inst getName] -> port]} {
        $iterm connect $scan_net
        continue
    }
    lassign [$inst getLocation] mux_x mux_y
    set mux_x [microns $mux_x]
    set nearest 0
    for {set stage 1} {$stage < [llength $spine_x]} {incr stage} {
        if {abs([lindex $spine_x $stage] - $mux_x) < abs([lindex $spine_x $nearest] - $mux_x)} {
            set nearest $stage
        }
    }
    set mux_y [microns $mux_y]
    set feed_y [expr {$mux_y > $middle_y ? $sram_top + 10.0 : $sram_bottom - 10.0}]
    set feed [trunk_buffer scan_link_$port $trunk_buffer [lindex $spine_nets $nearest] $mux_x $feed_y]
    $iterm connect $feed
    lappend spine_nets $feed
    incr link_muxes
}
# scan_clk is no clock in the functional constraints, so repair would buffer the spine as data.
foreach net $spine_nets {
    $net setDoNotTouch 1
}
puts [format "trunk: scan_clk chain of %d buffers replaced by a spine to %d link clock muxes" \
    [llength $chain_cells] $link_muxes]

# Trigger output registers at the east edge
# Global placement drew them towards the compare engine, which left a long wire to their pins
# inside the output budget. Each register, and the inverter that its QN output needs, moves beside
# its pin; repair then buffers the short wires back to the engine.
set moved_registers 0
foreach bterm [$block getBTerms] {
    if {![string match $edge_output_ports [$bterm getName]]} continue
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {[microns [$pin_box xMin]] - 2.0}]
    set pin_y [microns [$pin_box yMin]]
    set net [$bterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        move_to $inst $pin_x $pin_y
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr moved_registers
            break
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
}
puts "trunk: $moved_registers output registers moved beside their pins"

# Legal placement, trunk cells kept in place
detailed_placement
foreach inst [$block getInsts] {
    if {[string match trunk_* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus FIRM
    }
}
check_placement -verbose
global_connect

write_db $::env(FLOW_OUTPUT_DB)
