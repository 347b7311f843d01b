# dtrig_port, scan shift (times in ps, loads in fF)

set scan_period 10000.0

# Clock
# In shift every clock mux at the top selects scan_clk, so the partition's three clock ports carry
# one clock, which reaches them by three routes.
create_clock -name scan_clk -period $scan_period [get_ports *_clk]
set_clock_uncertainty -setup 50 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]
# Arrival of scan_clk at the three pins: core_clk at 342 ps by the trunk plan, and ring_clk and
# lnk_clk up to 250 ps apart from it and from each other, until the first tree build sets each one.
set_clock_latency -source -min 220 [get_clocks scan_clk]
set_clock_latency -source -max 470 [get_clocks scan_clk]

# Mode
# Shift mode: test_mode and scan_en are high, every flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Every flop takes its scan input in this mode, so the checks of the functional data input do not
# apply; the chains stay timed through SI, and crossings between the three pins' trees are left to
# the lockup latches.
set_disable_timing -from CLK -to D [get_lib_cells */SDFH*]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports -filter "direction == input" *]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean arrival of scan_clk at the registers, as in the functional mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Scan chains
# The tester drives and strobes at a 10 ns cycle: a fifth of it outside in each direction. What
# takes the outputs, a flop at the top or the tester, sees them through at least 400 ps of wire.
set_input_delay {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$outside -min 400 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 400 [get_ports scan_out*]

# Other ports
# The tester changes them no sooner than 400 ps after its clock edge, which with the spread of
# scan_clk at the three pins keeps a changing input from racing the shift.
set data_inputs [get_ports -filter "direction == input" {ppi_rx_* wr_credit ring_in_* *_rst_n}]
set_input_delay {*}$outside -max 2000 $data_inputs
set_input_delay {*}$outside -min 400 $data_inputs
set data_outputs [get_ports -filter "direction == output" {wr_* evt_* lnk_active ring_pending core_idle ring_out_*}]
set_output_delay {*}$outside -max 2000 $data_outputs
set_output_delay {*}$outside -min 400 $data_outputs
