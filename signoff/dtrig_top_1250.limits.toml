# Alcova-DTRIG top at the 1,250 MHz grade (dtrig_top_1250): the same layout as dtrig_top,
# with core_clk at 800 ps and lnk_clk0-7 at 1.6 ns (links at 5.0 Gb/s a lane). Everything else as dtrig_top.
# Targets at SS, 0.63 V, 100 C with 5% OCV; hold also at FF.
kind = "block"
kit = "asap7"

# ceiling: twice the estimate of 16,000 cells of the top's own logic
cells = 32000

[limits]
# share of the 2% static drop left to the top; each partition takes 0.5%
ir_drop_pct = 1.5

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 3.0

[routing]
top_layer = "M7"

# Scan shift: scan_clk, 100 MHz, reaches every register through the clock muxes
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "lnk_clk*"
modes = ["func"]
period_ns = 1.600
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

# PPI receive, source-synchronous with lnk_clkN at the pins
[[timing.port]]
name = "ppi*"
modes = ["func"]
input_ns = [0.100, 0.800]
against = "pin"

[[timing.port]]
name = "tbase*"
modes = ["func"]
input_ns = [0.0, 0.400]

# the acquisition controller is across the die
[[timing.port]]
name = "trig_*"
modes = ["func"]
output_ns = [0.0, 0.490]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 1.750]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 1.750]

# throughput and latency from the workload
[[goal]]
figure = "bench_lost_pixels"
max = 0

[[goal]]
figure = "bench_max_compare_cycles"
max = 256

[[goal]]
figure = "bench_max_trigger_latency_cycles"
max = 10

# the grade keeps the outline: 502.20 x 252.45 um, eight partitions with channels of at most 10 um and the SRAM row
[[goal]]
figure = "die_area_um2"
max = 126781
