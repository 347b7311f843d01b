# dtrig_top, scan shift (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

set scan_period 10000.0

# Clock
# test_mode holds every clk_mux on its test input, so scan_clk propagates through the muxes to the
# core, ring and link branches. The functional clocks are not defined in this mode.
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 50 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Mode
# Shift mode: test_mode and scan_en are high, so the muxes select scan_clk, every regional gate is
# held open through its test enable and every flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Every flop takes its scan input in this mode, so the checks of the functional data input do not
# apply; the chains stay timed through SI, and moves between trunk branches are left to the lockup
# latches.
set_disable_timing -from CLK -to D [get_lib_cells */SDFH*]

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

# Scan chains
# The tester drives and strobes at a 10 ns cycle: a fifth of it outside in each direction, counted
# from the registers' mean arrival of scan_clk, as the specification's budgets are.
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$outside -min 400 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Other ports
# The tester changes inputs no sooner than 400 ps after its clock edge and strobes outputs with
# the same tester budget as the chains.
set data_inputs [get_ports -filter "direction == input" {ppi* tbase* ring_in* *rst_n*}]
set_input_delay {*}$outside -max 2000 $data_inputs
set_input_delay {*}$outside -min 400 $data_inputs
set data_outputs [get_ports -filter "direction == output" {trig_* ring_out*}]
set_output_delay {*}$outside -max 2000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
