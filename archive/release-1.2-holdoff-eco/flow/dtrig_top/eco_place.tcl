# Holdoff ECO, step 3: the new cells placed from their starting places, every cell of release 1.1 locked

source $::env(FLOW_DIR)/common/read_corners.tcl
source $::env(FLOW_DIR)/dtrig_top/settings.tcl

set block [ord::get_db_block]

# Locks on the start cells, with each cell's status and place kept to restore and compare
set start {}
set new_cells 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        $inst setPlacementStatus PLACED
        incr new_cells
        continue
    }
    dict set start [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]
    $inst setPlacementStatus LOCKED
}

detailed_placement

# Locks off again, and no start cell moved
set moved 0
dict for {name entry} $start {
    set inst [$block findInst $name]
    lassign $entry status x y orient
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} { incr moved }
    $inst setPlacementStatus $status
}
check_placement -verbose
puts "eco: $new_cells new cells placed, $moved start cells moved"
if {$moved > 0} {
    error "eco: $moved start cells moved"
}

global_connect
write_db $::env(FLOW_OUTPUT_DB)
