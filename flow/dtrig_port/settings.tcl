# Floorplan and layout settings of the port partition

# Outline
# The outline is frozen at 117.18 x 58.59 um (217 rows), which release 2.0 sized for 62% of its cells
# with scan. The floorplan stops if the cells fill more than max_utilization of the core.
set outline_rows 217
set max_utilization 0.64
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

# Scan chains
set scan_chain_count 4
# Chains visit the ports' flops in this order, so that each ends on a core_clk flop, the clock that
# times scan_out in functional mode; a chain that meets both lnk_clk and ring_clk flops visits half
# its core_clk flops between them (scan_stitch.tcl).
set scan_clock_ports {lnk_clk ring_clk core_clk}
set scan_lockup_cell DLLx1_ASAP7_75t_L
set scan_input_buffer BUFx2_ASAP7_75t_R
set scan_band_um 1.08

# Spare cells
# A group: two scan flops, two each of NAND2, NOR2 and INV, one each of AOI22, OAI22, XOR2 and BUFx2,
# and the ties, all RVT. AOI22 with an inverter makes the MUX2 that the kit lacks.
set spare_group {
    sdfh0 SDFHx1_ASAP7_75t_R sdfh1 SDFHx1_ASAP7_75t_R
    nand0 NAND2x1_ASAP7_75t_R nand1 NAND2x1_ASAP7_75t_R
    nor0 NOR2x1_ASAP7_75t_R nor1 NOR2x1_ASAP7_75t_R
    inv0 INVx1_ASAP7_75t_R inv1 INVx1_ASAP7_75t_R
    aoi22 AOI22x1_ASAP7_75t_R oai22 OAI22x1_ASAP7_75t_R
    xor2 XOR2x1_ASAP7_75t_R buf BUFx2_ASAP7_75t_R
    tielo TIELOx1_ASAP7_75t_R tiehi TIEHIx1_ASAP7_75t_R
}
set spare_reach_um 30
# About ten groups over the link side, the packet engine and the combiner
set spare_regions {
    link {g_lane* u_deskew.* u_fifo_write.* u_lnk_reset.*} {}
    packet {u_fifo_read.* u_framer.* u_decode.* u_position.* u_unpack.* u_clip.* u_regs.*} {}
    combiner {u_combiner.* u_write_out.*} {}
}
set spare_cells_per_group 2200
set spare_region_cells {}
set spare_ungated_regions {}

# Clock trees
# Clock wires are estimated on M5, whose resistance is far below the platform's clock figure.
# The small buffers put the routed core tree at about 175 ps, the partition's share of the trunk
# plan; with BUFx8 to BUFx16f it came out near 148 ps.
set clock_wire_layer M5
set clock_buffers {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx8_ASAP7_75t_L
set clock_max_skew 30
set min_clock_routing_layer M4

# Repair after the tree
set port_buffer BUFx2_ASAP7_75t_R
set setup_margin 20
# Hold keeps 10 ps in hand, because flat timing at the top reads a few ps worse than the block alone.
set hold_margin 10

# Routing
# A quarter of each layer's global capacity is kept back for the detailed router.
set routing_adjustment 0.25
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
