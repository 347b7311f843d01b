# Floorplan and layout settings of the port partition

# Outline
set utilization 0.62
set aspect 2.0
set core_margin_rows 4
set site asap7sc7p5t
set row_height 0.27

# Layers
set min_routing_layer M2
set max_routing_layer M6
set pin_layer M5
set supply_pin_layer M6

# Pin sides, in the orientation of the master (R0). The outer long edge faces the die edge.
set outer_edge top
set inner_edge bottom
set outer_ports {ppi_rx_* lnk_clk lnk_rst_n}
set centre_port core_clk

# Macros and keep-outs: the partition holds neither
set macro_orientations {}
set keepouts {}

# Taps and placement
set tap_distance 20
set tap_cell TAPCELL_ASAP7_75t_R
set place_density 0.70
