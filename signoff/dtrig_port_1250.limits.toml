# Alcova-DTRIG port partition at the 1,250 MHz grade (dtrig_port_1250): the same layout as dtrig_port,
# with core_clk at 800 ps and lnk_clk at 1.6 ns (links at 5.0 Gb/s a lane). Everything else as dtrig_port.
# Targets at SS, 0.63 V, 100 C with 5% OCV; hold also at FF.
kind = "block"
kit = "asap7"

# ceiling: twice the estimate of 24,000 cells
cells = 48000

[limits]
# share of the 2% static drop left to the partition; the top takes 1.5%
ir_drop_pct = 0.5

[power]
corner = "SS"

[routing]
top_layer = "M6"

# Scan shift: every clock port carries scan_clk, 100 MHz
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

# no pixel lost at full link rate (16 bits per core cycle)
[[goal]]
figure = "bench_lost_pixels"
max = 0

# the grade keeps the outline: 117.18 x 58.59 um
[[goal]]
figure = "die_area_um2"
max = 6866
