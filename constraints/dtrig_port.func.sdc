# dtrig_port, functional mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# Periods of the grade, in ps: each sign-off configuration gives them as its mode's variables, and the
# flow takes those of the grade that it builds from the environment (make's CORE_PERIOD_PS and
# LINK_PERIOD_PS). There is no default, so a run that names no grade stops here.
foreach name {CORE_PERIOD_PS LINK_PERIOD_PS} {
    if {![info exists ::env($name)]} { error "$name is not set: the grade's periods come from the configuration or make" }
}
set core_period $::env(CORE_PERIOD_PS)
set link_period $::env(LINK_PERIOD_PS)
set ring_period 5000.0

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name lnk_clk -period $link_period [get_ports lnk_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 50 [get_clocks lnk_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# Mode
# Functional mode: the top holds test_mode and scan_en low, so every scan mux takes functional data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports -filter "direction == input" *]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PPI receive, source-synchronous with lnk_clk, so the budget counts from the clock pin
set_input_delay -clock lnk_clk -max 800 [get_ports ppi_rx_*]
set_input_delay -clock lnk_clk -min 100 [get_ports ppi_rx_*]

# Write channel and credit to the bank pair
# The arbiter lies across the strip and the pair's channel, so the top keeps 450 ps of each core
# cycle for about 150 um of buffered wire and its own register at either grade. The partition has
# what the period leaves: 414 ps at 888.9 ps and 325 ps at 800 ps.
set core_side [at_mean_arrival core_clk]
set_output_delay {*}$core_side -max 450 [get_ports wr_* -filter "direction == output"]
set_output_delay {*}$core_side -min 0 [get_ports wr_* -filter "direction == output"]
set_input_delay {*}$core_side -max 450 [get_ports wr_credit]
set_input_delay {*}$core_side -min 30 [get_ports wr_credit]

# Events and idle to the clock controller
# These are registered in the west strip, up to 250 um away, so they get the same 450 ps share.
set_output_delay {*}$core_side -max 450 [get_ports {evt_* core_idle}]
set_output_delay {*}$core_side -min 0 [get_ports {evt_* core_idle}]

# Wake requests in their own domains
# lnk_active and ring_pending enter two-flop synchronizers in the clock controller. The budget only
# keeps their wires short, so that the synchronizer sees a clean edge within a core cycle.
set link_side [at_mean_arrival lnk_clk]
set_output_delay {*}$link_side -max 900 [get_ports lnk_active]
set_output_delay {*}$link_side -min 0 [get_ports lnk_active]
set ring_side [at_mean_arrival ring_clk]
set_output_delay {*}$ring_side -max 2500 [get_ports ring_pending]
set_output_delay {*}$ring_side -min 0 [get_ports ring_pending]

# Register ring between neighbouring nodes
# A hop joins two partitions, or a partition and the ring master, over at most the middle band, so each
# end gets 2 ns of the ring period and the wire between them the rest.
set_input_delay {*}$ring_side -max 2000 [get_ports ring_in_*]
set_input_delay {*}$ring_side -min 30 [get_ports ring_in_*]
set_output_delay {*}$ring_side -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring_side -min 0 [get_ports ring_out_*]

# Raw resets
# Each reset enters its own synchronizer, so it is asynchronous. The bound keeps its wire within one
# period of the fastest clock that it reaches, and hold is not checked on an asynchronous input.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock lnk_clk 0 [get_ports lnk_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports *_rst_n]
set_false_path -hold -from [get_ports *_rst_n]

# Scan ports
# In functional mode scan_en is 0, so no flop takes its scan input and nothing at the top reads
# scan_out. The input delays keep the first scan input of each chain timed, as it is in shift, with
# the share of the write channel, since the top's chain flops lie as far away.
set_input_delay {*}$core_side -max 450 [get_ports scan_in*]
set_input_delay {*}$core_side -min 0 [get_ports scan_in*]
# Each chain head carries about 1 ns of delay at SS for hold in shift, where scan_clk reaches the
# three clock pins up to 250 ps apart. No flop takes that path in this mode, so it gets 2 ns.
set_max_delay 2000 -from [get_ports scan_in*]
set_output_delay {*}$core_side 0 [get_ports scan_out*]
set_false_path -to [get_ports scan_out*]

# Link to core crossings
# The FIFO pointers are Gray coded and the data words are held until the pointer has crossed, so a
# bound of one core period keeps the pointer skew under one count. Hold does not apply across.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks lnk_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks lnk_clk] -to [get_clocks core_clk]
# Read pointer and clear handshake back to the link side, bounded as above.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lnk_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lnk_clk]

# Link to ring
# No path joins the link and ring clocks: no functional one, and the scan stitch never lets a chain
# pass from one of the two trees straight to the other (core_clk flops lie between), so no lockup
# latch joins them either.

# Ring to core crossings
# Request and acknowledge toggles with held data, bounded to one core period so that the data has
# settled before the synchronized toggle is seen. Hold does not apply across.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Response data and toggle back to the ring side, bounded as above.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
