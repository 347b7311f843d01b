# Top power grid: rails, M5 and M7 straps, M8 and M9 mesh, and the joins to the macros

source $::env(FLOW_DIR)/dtrig_top/read.tcl
source $::env(FLOW_DIR)/dtrig_top/settings.tcl
source $::env(FLOW_DIR)/common/checks.tcl

set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Macro masters by query
set port_cells {}
set sram_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[$master getName] eq "dtrig_port"} {
        lappend port_cells [$master getName]
    } else {
        lappend sram_cells [$master getName]
    }
}
set port_cells [lsort -unique $port_cells]
set sram_cells [lsort -unique $sram_cells]

# Core grid
# M5 and M7 both run north-south, so M5 climbs straight to the M8 mesh. M5 feeds the rails and
# crosses the SRAMs, M7 crosses the partitions' M6 pins, and M6 stays free for the read-data
# chain. The two vertical layers are offset so that no M5 via stack meets an M7 strap. M5 repeats
# every 2.7 um because the rails are thin: at 5.4 um a clock gate in the west strip read 2.7%
# static drop.
define_pdn_grid -name core -voltage_domains Core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 1.0
set mesh_pitch 25.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset 4.0

# M8 between the mesh pairs over the partition rows
# At the 1,250 MHz grade a partition draws 14.7 mA, which climbs from its M6 pins up the M7 straps
# (0.74 ohm/um) to the nearest M8 strap. With M8 every 25 um the top dropped 1.50%. A second pair
# midway halves the M7 runs and the current of each M8 strap, and the top then drops 1.05%. M8
# carries no signals, so the M7 tracks over the partitions stay free.
set dbu [$block getDbUnitsPerMicron]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set row_offset [expr {4.0 + $mesh_pitch / 2}]
set port_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dtrig_port"} continue
    set box [$inst getBBox]
    lappend port_rows [list [expr {[$box yMin] / double($dbu) - $core_y}] [expr {[$box yMax] / double($dbu) - $core_y}]]
}
foreach row [lsort -unique $port_rows] {
    lassign $row bottom top
    # A pair reaches 0.8 um below its first centre line and 4.0 um above it.
    set first [expr {int(ceil(($bottom + 0.8 - $row_offset) / $mesh_pitch))}]
    set last [expr {int(floor(($top - 4.0 - $row_offset) / $mesh_pitch))}]
    if {$last < $first} continue
    add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $mesh_pitch \
        -offset [expr {$row_offset + $first * $mesh_pitch}] -number_of_straps [expr {$last - $first + 1}]
    puts [format "grid: partition row at %.2f to %.2f um, %d more M8 pairs from %.2f um" [expr {$bottom + $core_y}] \
        [expr {$top + $core_y}] [expr {$last - $first + 1}] [expr {$core_y + $row_offset + $first * $mesh_pitch}]]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# V6 cuts at the default pitch stand 34 nm apart, and the deck wants 45 nm.
# The stack's M6 and M7 pads stay under the 640 nm that M6 allows across its direction.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M7 M8}
# V8 arrays need the wider pitch, else the layout's via cuts break spacing.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs
# Their supply pins are M4 straps along the whole width, which the core grid's M5 straps cross.
define_pdn_grid -name sram -macro -cells $sram_cells -voltage_domains Core -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}

# Partitions
# Their supply pins are M6 straps, which the core grid's M7 straps cross.
define_pdn_grid -name partition -macro -cells $port_cells -voltage_domains Core -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen

# Straps clear of the partitions' outer pins
# The partitions' PPI, link clock and reset pins sit on M5 at their outer edge, so the router
# reaches them up the strip between partition and die edge on M5. A strap of the core grid in line
# with such a pin blocks that way, and the router then lands on the partition's own obstruction.
# Strap pieces in the strip within a pin's reach are removed with their vias, and the strip's rails
# stay fed by the other straps.
set reach [expr {round(0.35 * [$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dtrig_port"} continue
    set box [$inst getBBox]
    set north [expr {[$box yMin] > [$die yMax] / 2}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set pin [$iterm getBBox]
        if {$north && [$pin yMax] >= [$box yMax]} {
            lappend blocked [list [expr {[$pin xMin] - $reach}] [expr {[$pin xMax] + $reach}] [$box yMax] [$die yMax]]
        } elseif {!$north && [$pin yMin] <= [$box yMin]} {
            lappend blocked [list [expr {[$pin xMin] - $reach}] [expr {[$pin xMax] + $reach}] [$die yMin] [$box yMin]]
        }
    }
}
set removed 0
proc in_span {sbox span} {
    lassign $span x0 x1 y0 y1
    expr {[$sbox xMax] > $x0 && [$sbox xMin] < $x1 && [$sbox yMin] >= $y0 && [$sbox yMax] <= $y1}
}
proc via_kind {sbox} {
    string tolower [lindex [split [[$sbox getBlockVia] getName] _] 0]
}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] ? [via_kind $sbox] ni {via45 via56} : [[$sbox getTechLayer] getName] ne "M5"} continue
            foreach span $blocked {
                if {[in_span $sbox $span]} {
                    odb::dbSBox_destroy $sbox
                    incr removed
                    break
                }
            }
        }
    }
}

# A short M8 piece that joined only removed straps would float: it goes with its stacks.
set die_box [list 0 [$die xMax]]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        set boxes [$swire getWires]
        set floating {}
        foreach sbox $boxes {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M8"} continue
            set strip_piece 0
            foreach span $blocked {
                if {[in_span $sbox [concat $die_box [lrange $span 2 3]]]} { set strip_piece 1 }
            }
            if {!$strip_piece} continue
            set inside {}
            set fed 0
            foreach other $boxes {
                if {$other eq $sbox} continue
                if {[$other xMin] < [$sbox xMin] || [$other xMax] > [$sbox xMax] ||
                    [$other yMin] < [$sbox yMin] || [$other yMax] > [$sbox yMax]} continue
                lappend inside $other
                if {[$other isVia] && [via_kind $other] eq "via56"} { set fed 1 }
            }
            if {!$fed} {
                lappend floating $sbox {*}$inside
            }
        }
        foreach sbox [lsort -unique $floating] {
            odb::dbSBox_destroy $sbox
            incr removed
        }
    }
}
puts "grid: [llength $blocked] partition pins at the outer edges, $removed strap and via pieces removed in line with them"

check_supplies 0

write_db $::env(FLOW_OUTPUT_DB)
write_def $::env(FLOW_OUTPUT_DEF)
