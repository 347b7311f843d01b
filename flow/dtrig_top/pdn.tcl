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
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# V6 cuts at the default pitch stand 34 nm apart, and the deck wants 45 nm.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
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

check_supplies 0

write_db $::env(FLOW_OUTPUT_DB)
write_def $::env(FLOW_OUTPUT_DEF)
