# Top: eight port partitions, sixteen SRAMs, compare engine, ring master and clock controller
include = ["signoff/dtrig_top.limits.toml", "signoff/dtrig_top.common.toml"]
design = "designs/dtrig_top.json"

[files]
synth = "build/dtrig_top/synth/netlist.v"
def = "build/dtrig_top/final.def"
gds = "build/dtrig_top/dtrig_top.gds"
