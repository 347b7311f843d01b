# Floorplan and layout settings of the top

# Rows
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# Columns, west to east
# The compare engine slot is a least width. Partition channels take up the slack between the
# partition row and the SRAM row, within their limits.
set pair_order {0 4 1 5 2 6 3 7}
set pair_channel 16.0
set back_gap 0.54
# The engine's 6,000 cells fill about half of a 36 x 84 um slot; the strips above and below add room.
set compare_min 36.0
set port_channel_max 10.0
set port_channel_min 2.16
set west_strip 16.2
set east_strip 10.8

# Bands, south to north
set edge_margin 5.4
set band_strip 10.0

# Orientations: partitions put their PPI edge on the die edge, each SRAM its pins on the channel
set port_orientations {north R0 south MX}
set sram_orientations {north {MY R0} south {R180 MX}}

# Layers
set min_routing_layer M2
set max_routing_layer M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
set supply_pin_layer M9

# Pin sides
set west_ports {core_clk ring_* core_rst_n scan_* test_mode}
set east_ports {tbase* trig_*}
set port_edge_ports {ppi%_* lnk_clk% lnk_rst_n%}

# Keep-outs, taps and placement
set macro_halo 0.54
set row_min_width 12.0
set tap_distance 20
set tap_cell TAPCELL_ASAP7_75t_R
set place_density 0.65
