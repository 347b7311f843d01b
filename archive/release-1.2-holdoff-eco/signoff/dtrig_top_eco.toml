# Release 1.2: the top of release 1.1 with the trigger holdoff added by a functional ECO on its routed layout
include = ["signoff/dtrig_top.limits.toml", "signoff/dtrig_top.common.toml", "signoff/dtrig_top_eco.frozen.toml"]
design = "designs/dtrig_top_eco.json"

[files]
synth = "build/dtrig_top_eco/synth/netlist.v"
def = "build/dtrig_top_eco/final.def"
gds = "build/dtrig_top_eco/dtrig_top.gds"

# The ECO's own targets: a change of about twice the patch's 960 synthesized cells (887 gates and
# 73 flops) at most, no start cell moved, and a bounded set of rerouted nets
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed"
max = 1920

[[goal]]
figure = "cells_moved"
max = 0

# about 5% of the top's 60,814 loaded nets
[[goal]]
figure = "nets_rerouted"
max = 3000
