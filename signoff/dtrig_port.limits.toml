# Alcova-DTRIG port partition (dtrig_port), hardened once and placed eight times.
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
period_ns = 0.8889
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "lnk_clk*"
modes = ["func"]
period_ns = 1.7778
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

# frozen outline: 117.18 x 58.59 um, 2:1 at 62% utilization of the placed cells
[[goal]]
figure = "die_area_um2"
max = 6866
