# Release 2.0: the base top with STATUS bit 1 added by a metal-only change on its routed layout
include = ["signoff/dtrig_top.limits.toml", "signoff/dtrig_top.common.toml"]
design = "designs/dtrig_top_eco.json"

[files]
synth = "build/dtrig_top_eco/synth/netlist.v"
def = "build/dtrig_top_eco/final.def"
gds = "build/dtrig_top_eco/dtrig_top.gds"

# Every cell of the base stays where it is, fill included; only wires change
[frozen]
start = "build/dtrig_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]

# The flag's clear reads the held request data, like every core-side register of the ring master
[[crossing]]
scheme = "qualified"
from = ["u_ring_master.request"]
to = ["spare_core_2_sdfh1"]
reason = "the spare flop that holds STATUS bit 1 sits among the ring master's core-side registers and takes the request fields as they do, held on the ring side until the request toggle has crossed and been acknowledged"

# The change's own targets: spares only, and a bounded set of rerouted nets
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The patch touches about 30 nets; the router may rip up and reroute neighbours on its way, which
# is held to about ten times that
[[goal]]
figure = "nets_rerouted"
max = 300
