# Read after the mode's own constraints: 450 ps of source latency puts every core_clk register
# past the insertion limit.
set_clock_latency -source 450 [get_clocks core_clk]
