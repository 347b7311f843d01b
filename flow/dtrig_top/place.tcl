# Top global placement, timing-driven at SS with the partition's timing model

source $::env(FLOW_DIR)/dtrig_top/read.tcl
source $::env(FLOW_DIR)/dtrig_top/settings.tcl
source $::env(FLOW_DIR)/common/constraints.tcl
source $::env(FLOW_DIR)/common/checks.tcl

check_constrained
check_macros

set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Bank pair regions
# Left free, the placer took every pair's window-end time registers (mk_time) to the timebase
# register at the east edge, so the clock trees of the western pairs reached across half the die.
# Each pair's cells are held between the partition rows, from the middle of its west SRAM to the
# middle of its east SRAM. The placer keeps all other cells out of a region, so the outer SRAM
# halves are left open for the read chain, the ring master and their buffers, and the regions are
# removed again after global placement, before the clock tree and repair buffers go in.
set block [ord::get_db_block]
set die_middle [expr {[[$block getDieArea] yMax] / 2}]
set south 0
set north [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dtrig_port"} continue
    set box [$inst getBBox]
    if {[$box yMax] < $die_middle} {
        set south [expr {max($south, [$box yMax])}]
    } else {
        set north [expr {min($north, [$box yMin])}]
    }
}

set regions {}
for {set pair 0} {$pair < 8} {incr pair} {
    set west [[$block findInst u_pair$pair.u_reference.u_ram] getBBox]
    set east [[$block findInst u_pair$pair.u_shadow.u_ram] getBBox]
    set region [odb::dbRegion_create $block pair$pair]
    set half_width [expr {([$west xMax] - [$west xMin]) / 2}]
    odb::dbBox_create $region [expr {min([$west xMax], [$east xMax]) - $half_width}] $south \
        [expr {max([$west xMin], [$east xMin]) + $half_width}] $north
    $region setRegionType INCLUSIVE
    dict set regions $pair $region
}
set members 0
foreach inst [$block getInsts] {
    if {[regexp {^u_pair(\d)\.} [$inst getName] -> pair] && ![[$inst getMaster] isBlock]} {
        [dict get $regions $pair] addInst $inst
        incr members
    }
}
puts "place: $members cells in [dict size $regions] bank pair regions"

global_placement -timing_driven -routability_driven -density $place_density

dict for {pair region} $regions {
    odb::dbRegion_destroy $region
}

write_db $::env(FLOW_OUTPUT_DB)
write_def $::env(FLOW_OUTPUT_DEF)
