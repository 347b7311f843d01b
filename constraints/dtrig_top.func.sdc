# dtrig_top, functional mode (times in ps, loads in fF)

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
# Each clock passes its root mux (clk_mux) unchanged in this mode, so no generated clock is needed.
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
foreach port [get_ports lnk_clk*] {
    create_clock -name [get_full_name $port] -period $link_period $port
}

set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 50 [get_clocks lnk_clk*]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# Mode
# Functional mode: every clock mux takes its functional clock and every regional gate follows its enable.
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
# The SRAM has a typical view only, so its arcs carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# PPI receive of each port, source-synchronous with its lnk_clk, so the budget counts from the clock pin
foreach clock [get_clocks lnk_clk*] {
    set index [string range [get_name $clock] end end]
    set_input_delay -clock $clock -max 800 [get_ports ppi${index}_rx_*]
    set_input_delay -clock $clock -min 100 [get_ports ppi${index}_rx_*]
}

# Timebase in, trigger out, at the east edge
set core_side [at_mean_arrival core_clk]
set_input_delay {*}$core_side -max 400 [get_ports tbase*]
set_input_delay {*}$core_side -min 0 [get_ports tbase*]
set_output_delay {*}$core_side -max 490 [get_ports trig_*]
set_output_delay {*}$core_side -min 0 [get_ports trig_*]

# Register ring at the west edge
set ring_side [at_mean_arrival ring_clk]
set_input_delay {*}$ring_side -max 1750 [get_ports ring_in*]
set_input_delay {*}$ring_side -min 0 [get_ports ring_in*]
set_output_delay {*}$ring_side -max 1750 [get_ports ring_out*]
set_output_delay {*}$ring_side -min 0 [get_ports ring_out*]

# Raw resets
# Each reset enters its own synchronizer at each level, so it is asynchronous. The bound keeps its
# wire within one period of the fastest clock that it reaches, and hold is not checked on it.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
foreach clock [get_clocks lnk_clk*] {
    set index [string range [get_name $clock] end end]
    set_input_delay -clock $clock 0 [get_ports lnk_rst_n$index]
}
set_max_delay $core_period -ignore_clock_latency -from [get_ports *rst_n*]
set_false_path -hold -from [get_ports *rst_n*]

# Scan ports
# In functional mode scan_en is 0, so no flop takes its scan input and nothing outside reads
# scan_out. The chains are stitched after placement, and until then scan_in is open and scan_out
# tied, so these constraints apply to a stitched netlist. The input delays keep each chain's first
# scan input timed, as it is in shift. A chain head crosses the die from the west edge, and no flop
# takes that path in this mode, so it gets 2 ns. The links into the partitions' chains carry nothing
# either, since the partitions' scan_en is 0. Each partition's model puts about 1 ns of chain-head
# delay, kept for hold in shift, behind those pins, so they get the same 2 ns.
if {[llength [get_cells -quiet scan_lockup_*]] > 0} {
    set_input_delay {*}$core_side -max 400 [get_ports scan_in*]
    set_input_delay {*}$core_side -min 0 [get_ports scan_in*]
    set_max_delay 2000 -from [get_ports scan_in*]
    set_output_delay {*}$core_side 0 [get_ports scan_out*]
    set_false_path -to [get_ports scan_out*]
    set_max_delay 2000 -to [get_pins u_port*/scan_in*]
    # The same links leave each partition's chain at its scan_out into a lockup latch that opens on
    # the falling edge, so at 800 ps they were half-cycle paths of about 400 ps through the
    # partition's tree and were the top's worst. They carry nothing here for the same reason, so they
    # get the same 2 ns. The final netlist's equivalence to the RTL with scan_en held at 0 shows that
    # no register or output depends on these latches.
    set_max_delay 2000 -through [get_pins u_port*/scan_out*]
}

# Wake requests from the partitions
# lnk_active (on the port's lnk_clk) and ring_pending (on ring_clk) enter two-flop synchronizers in
# the clock controller. One core period keeps the synchronizer's input clean; hold does not apply.
set_max_delay $core_period -ignore_clock_latency -through [get_pins u_port*/lnk_active]
set_false_path -hold -through [get_pins u_port*/lnk_active]
# ring_pending is bounded the same way.
set_max_delay $core_period -ignore_clock_latency -through [get_pins u_port*/ring_pending]
set_false_path -hold -through [get_pins u_port*/ring_pending]

# Ring master crossings
# Request and acknowledge toggles with held data between ring_clk and core_clk, bounded to one core
# period so that the data has settled before the synchronized toggle is seen.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Response toggle and data back to the ring side, bounded as above.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
