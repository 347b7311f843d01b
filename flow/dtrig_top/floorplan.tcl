# Top floorplan: partition rows north and south, the SRAM row between them

source $::env(FLOW_DIR)/dtrig_top/read.tcl
source $::env(FLOW_DIR)/dtrig_top/settings.tcl
source $::env(FLOW_DIR)/common/checks.tcl

set block [ord::get_db_block]

proc snap {value step} {
    expr {round(ceil($value / $step - 1e-6)) * $step}
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDefUnits])}
}

# Partitions and SRAMs
# Partitions are the instances of dtrig_port (u_portN). An SRAM belongs to the bank pair whose
# index its hierarchical name carries (u_pairN).
set partitions {}
set pairs {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[$master getName] eq "dtrig_port" && [regexp {u_port(\d+)$} $name -> index]} {
        dict set partitions $index $inst
        set port_master $master
    } elseif {[regexp {(?:^|\W)u_pair(\d+)\W} $name -> index]} {
        dict lappend pairs $index $inst
        set sram_master $master
    } else {
        error "floorplan: block instance $name is neither a partition nor a bank SRAM"
    }
}
if {[dict size $partitions] != 8 || [dict size $pairs] != 8} {
    error "floorplan: found [dict size $partitions] partitions and [dict size $pairs] bank pairs, expected 8 of each"
}
dict for {index srams} $pairs {
    if {[llength $srams] != 2} {
        error "floorplan: bank pair $index has [llength $srams] SRAMs"
    }
}

set port_width [microns [$port_master getWidth]]
set port_height [microns [$port_master getHeight]]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

# Column arithmetic
# Pairs N and N+4 share the column of partitions N and N+4, so each partition column holds two
# pairs. A pair is two SRAMs with their pin edges across the pair channel, and neighbouring pairs
# stand back to back with a small gap, since place_macro moves each SRAM by up to a track to put
# its pins on the routing grid. The west half of the SRAM row (0, 4, 1, 5) starts under the west
# edge of partitions 0 and 4, the east half (2, 6, 3, 7) ends under the east edge of 3 and 7, and
# the compare engine takes the middle. The channels between partitions widen, up to their limit,
# until both rows have the same width, and whichever row is wider then sets the die.
set pair_width [expr {2 * $sram_width + $pair_channel}]
set pair_pitch [expr {$pair_width + $back_gap}]
set sram_row_width [expr {8 * $pair_pitch - 2 * $back_gap + $compare_min}]
set port_channel [expr {($sram_row_width - 4 * $port_width) / 3}]
set port_channel [snap [expr {min($port_channel_max, max($port_channel_min, $port_channel))}] $site_width]
set port_row_width [expr {4 * $port_width + 3 * $port_channel}]
set row_width [snap [expr {max($port_row_width, $sram_row_width)}] $site_width]

set die_width [expr {$west_strip + $row_width + $east_strip}]
set row_west $west_strip
set row_east [expr {$west_strip + $row_width}]

# Band arithmetic, south to north
set south_y $edge_margin
set sram_y [snap [expr {$south_y + $port_height + $band_strip}] $row_height]
set north_y [snap [expr {$sram_y + $sram_height + $band_strip}] $row_height]
set die_height [snap [expr {$north_y + $port_height + $edge_margin}] $row_height]

puts [format "floorplan: partition %.3f x %.3f um, SRAM %.3f x %.3f um, pair %.2f um" \
    $port_width $port_height $sram_width $sram_height $pair_width]
puts [format "floorplan: partition row %.2f um with channels of %.2f um, SRAM row %.2f um" \
    $port_row_width $port_channel $sram_row_width]
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

# The core stops short of the die edge, so that the rails' via stacks keep clear of the edge pins.
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_inset $core_inset [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]]
source $platform/openRoad/make_tracks.tcl

# Partitions
set port_x0 [expr {$row_west + ($row_width - $port_row_width) / 2}]
dict for {index inst} $partitions {
    set column [expr {$index % 4}]
    set x [snap [expr {$port_x0 + $column * ($port_width + $port_channel)}] $site_width]
    if {$index < 4} {
        set location [list $x $north_y]
        set orient [dict get $port_orientations north]
    } else {
        set location [list $x $south_y]
        set orient [dict get $port_orientations south]
    }
    place_macro -macro_name [$inst getName] -location $location -orientation $orient
}

# Bank pairs
# The SRAMs of the southern pairs are also flipped north to south, which brings their clock,
# address and control pins to the end nearer their partition.
# Each pair also stays under its own partition column: where the partition row is the wider one,
# the western pairs move east to the start of their column and the eastern pairs west to its end,
# and the compare engine keeps what is left in the middle.
set pair_x {}
for {set slot 0} {$slot < 8} {incr slot} {
    set index [lindex $pair_order $slot]
    set column_x [expr {$port_x0 + ($index % 4) * ($port_width + $port_channel)}]
    set within [expr {$slot % 2}]
    if {$slot < 4} {
        set x [expr {max($row_west + $slot * $pair_pitch, $column_x + $within * $pair_pitch)}]
    } else {
        set column_end [expr {$column_x + $port_width}]
        set x [expr {min($row_east - (8 - $slot) * $pair_pitch + $back_gap,
                         $column_end - (2 - $within) * $pair_pitch + $back_gap)}]
    }
    lappend pair_x $x
    lassign [lsort [lmap inst [dict get $pairs $index] {$inst getName}]] west east
    lassign [dict get $sram_orientations [expr {$index < 4 ? "north" : "south"}]] west_orient east_orient
    place_macro -macro_name $west -location [list [snap $x $site_width] $sram_y] -orientation $west_orient
    set x [expr {$x + $sram_width + $pair_channel}]
    place_macro -macro_name $east -location [list [snap $x $site_width] $sram_y] -orientation $east_orient
}
set compare_west [expr {[lindex $pair_x 3] + $pair_width}]
set compare_east [lindex $pair_x 4]
if {$compare_east - $compare_west < $compare_min} {
    error [format "floorplan: compare engine slot of %.2f um is under %.2f um" [expr {$compare_east - $compare_west}] $compare_min]
}
puts [format "floorplan: compare engine slot %.2f um from x = %.2f um" [expr {$compare_east - $compare_west}] $compare_west]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
check_macros

# Rows, taps and keep-outs
# Rows stop one halo short of every macro, so the SRAM pin edges and the partition edges keep
# their access. Row pieces in the channels between partitions are too short to keep and are
# dropped: the ring crosses from one partition to the next on the strips.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Pins
# PPI and the link clock and reset of port N sit on the die edge over its partition. core_clk
# enters in the middle of the west edge, level with the SRAM row, where the trunk starts.
proc port_names {patterns} {
    lsort -unique [lmap port [get_ports $patterns] {get_name $port}]
}

set middle_y [expr {$sram_y + $sram_height / 2}]
place_pin -pin_name core_clk -layer $pin_layer_horizontal -location [list 0 $middle_y] -force_to_die_boundary
dict for {index inst} $partitions {
    set box [$inst getBBox]
    set x0 [expr {[microns [$box xMin]] + 2}]
    set x1 [expr {[microns [$box xMax]] - 2}]
    set edge [expr {$index < 4 ? "top" : "bottom"}]
    set names [port_names [string map [list % $index] $port_edge_ports]]
    set_io_pin_constraint -pin_names $names -region $edge:$x0-$x1
}
set west_names [port_names [lsearch -all -inline -not $west_ports core_clk]]
set_io_pin_constraint -pin_names $west_names -region left:[expr {$middle_y - 40}]-[expr {$middle_y + 40}]
set_io_pin_constraint -pin_names [port_names $east_ports] -region right:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2

write_db $::env(FLOW_OUTPUT_DB)
write_def $::env(FLOW_OUTPUT_DEF)
