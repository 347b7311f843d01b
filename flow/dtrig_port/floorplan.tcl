# Port partition floorplan: the frozen outline, rows, tracks and pins

source $::env(FLOW_DIR)/common/read.tcl
source $::env(FLOW_DIR)/dtrig_port/settings.tcl
set block [ord::get_db_block]

# Cell area with scan
# Every DFFHQN becomes its SDFH twin after the floorplan, so the outline is sized for those.
set square_um [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} {
        set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
        incr flops
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $square_um}]
}

# Outline
# The die is an exact 2:1 rectangle whose height is a whole number of rows; the core keeps a margin of
# a few rows on every side for the pins and the ends of the straps.
set margin [expr {$core_margin_rows * $row_height}]
set height [expr {$outline_rows * $row_height}]
set width [expr {$aspect * $height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $square_um}]
puts [format "floorplan: die %.3f x %.3f um, core %.1f um2, cells with scan %.1f um2 (%d flops), utilization %.1f%%" \
    $width $height $core_area $cell_area $flops [expr {100 * $cell_area / $core_area}]]
if {$cell_area > $max_utilization * $core_area} {
    error "floorplan: cells with scan fill more than [expr {100 * $max_utilization}]% of the frozen outline's core"
}

# Layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Pins
# core_clk sits at the middle of the inner edge, under the trunk's leaf. Every other signal pin stays
# where release 3.1's build of record put it (pins.tcl, written from that layout), so that the
# partition's abstract, and with it the top's pins and placement, do not move when the partition's
# netlist changes. The PPI group and its clock are on the outer edge, everything else on the inner
# edge, and the short edges are empty; the floorplan check holds the sides.
source $::env(FLOW_DIR)/dtrig_port/pins.tcl
place_pin -pin_name $centre_port -layer $pin_layer -location [list [expr {$width / 2}] 0] -force_to_die_boundary
set frozen_names {}
foreach {name layer x y pin_width pin_height} $frozen_pins {
    if {[get_ports -quiet $name] eq ""} {
        error "pins: $name of pins.tcl is no port of the netlist"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $pin_width $pin_height]
    lappend frozen_names $name
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ne $centre_port && $name ni $frozen_names} {
        error "pins: $name has no place in pins.tcl"
    }
}

write_db $::env(FLOW_OUTPUT_DB)
