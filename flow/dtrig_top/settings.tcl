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
set core_inset 0.54
set band_strip 20.0

# Orientations: partitions put their PPI edge on the die edge, each SRAM its pins on the channel
set port_orientations {north R0 south MX}
set sram_orientations {north {MY R0} south {R180 MX}}

# Layers
set min_routing_layer M2
set max_routing_layer M7
set pin_layer_horizontal M4
set pin_layer_vertical M3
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

# core_clk trunk
# Global route takes the trunk's nets first, on these layers, and at most this factor (plus 2 um) over
# the span of their pins. Without it release 3.2's first route led the east half 16% round.
set trunk_routing_layers M6-M7
set trunk_length_factor 1.1
# Trunk cells are LVT. The root buffer drives the long wire to the first repeater, and the
# compare gate, which sits at the centre, is brought level by a short chain.
set trunk_root_buffer BUFx16f_ASAP7_75t_L
set trunk_buffer BUFx12f_ASAP7_75t_L
set compare_delay_stages 2
# Outputs whose registers stand beside their pins
set edge_output_ports {trig_*}

# Scan chains
set port_scan_chains 4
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
# A group per 1,000 placed cells of each region. The ring master's core side is a region of its own,
# on the ungated branch, because its registers run while the compare engine's gate is closed. Each
# bank pair puts one group into its own channel. The strips take the top's own cells and the repair
# buffers, by side.
set spare_regions {
    core {u_ring_master.u_core.*} {}
    compare {u_compare.*} {}
    pair0 {u_pair0.*} channel
    pair1 {u_pair1.*} channel
    pair2 {u_pair2.*} channel
    pair3 {u_pair3.*} channel
    pair4 {u_pair4.*} channel
    pair5 {u_pair5.*} channel
    pair6 {u_pair6.*} channel
    pair7 {u_pair7.*} channel
    west {u_clock_ctrl.* u_ring_master.* u_ring_reset.* u_core_reset.*} {}
    east {u_trig_out.* now*} {}
    north {*} north
    south {*} south
}
set spare_cells_per_group 1000
# The node 8 registers are the likeliest to change, and a fix there must stay within a few tens of
# um of the core side, so that region takes a group per 400 cells. With one group, the first
# STATUS fix ran out of NOR2 near it and missed setup by 105 ps on spares 50 to 90 um away.
set spare_region_cells {core 400}
set spare_ungated_regions {core}

# Clock trees below the trunk
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_cluster_size 25
set clock_cluster_diameter 60
set min_clock_routing_layer M4
# The partition's mean core_clk flop arrival behind its pin at SS, from its sign-off run
set port_internal_latency 181.0
# Leaf branches are brought level with the partitions by buffers of about this delay.
set branch_delay_cell BUFx4f_ASAP7_75t_L
set branch_delay_step 20.0
set branch_delay_limit 12
# A late branch's gate is fed from a trunk point at least this much earlier than it needs.
set early_feed_margin 40.0
# Delay of the long wire to such a gate, in ps per um, for choosing the trunk point
set early_feed_wire 0.3

# Wire values of the placement estimates
# Routed top nets of 60 um and more extract at 21.9 ohm/um and 0.20 fF/um (median), close to M4,
# where the kit's signal average is 32.3 ohm/um. Placement-stage repair prices long nets by M4.
set signal_wire_layer M4

# Test inputs with their functional values
# Every mode holds them constant, so repair passes over their trees, while sign-off holds every net
# to the slew and load limits. Repair takes them once more with the case values lifted.
set test_inputs {test_mode 0 scan_en 0}

# Fanout limit for repair at placement and after the chains
set max_fanout 24

# Repair after the tree
set port_buffer BUFx2_ASAP7_75t_R
# Repair after the tree works every path below 80 ps. At 20 ps the base of release 2.0 ended with its
# pair sweep paths at +40 ps, against +94 ps in release 1.1, for the same logic placed a little apart.
# At 800 ps, 60 ps ended the flow at +63.2 ps and 80 ps at +77.1 ps, for 30 more cells and 0.08
# points more SLVT, so 80 ps stays.
set setup_margin 80
set hold_margin 10
# Repair on the routed layout's extraction aims for this much setup and hold slack at 800 ps. The
# trigger outputs are timed from the mean core_clk flop arrival, which here counts the top's own flops
# (427 ps at SS) and across both levels also the partitions' (405 ps), so flat timing reads them about
# 22 ps tighter than this stage does. At 20 ps they ended at -0.8 ps flat; 45 ps leaves +25.3 ps.
set eco_setup_margin 45
set eco_hold_margin 5
# Repair gives the timebase input register (now) 55 ps of hold uncertainty, 45 ps over the clock's. Flat timing through the
# partitions' own trees puts the core clock's mean arrival, which the tbase budget counts from,
# 15 ps earlier than the top's view of the partitions does, and these paths lose about 5 ps from the
# tree to the routed layout. With 10 ps they ended at -3.4 ps flat. On the layout with the arm mark
# 30 ps ended at -1.3 ps flat at FF (now[5], on the ungated branch), 40 ps at +1.7 ps (now[3]) and
# 55 ps at +8.8 ps, where the trigger output register's scan hops are the worst. A hold margin of
# 20 ps for every path cost 2,600 more hold buffers.
set hold_guard {now* 55}

# Routing
set routing_adjustment 0.25
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
