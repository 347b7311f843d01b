# Read after the mode's own constraints: 600 ps of setup uncertainty on core_clk leaves every core
# path and every gate enable with negative slack.
set_clock_uncertainty -setup 600 [get_clocks core_clk]
