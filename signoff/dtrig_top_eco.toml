# Release 1.2: the top of release 1.1 with the trigger holdoff added by a functional ECO on its routed layout
include = ["signoff/dtrig_top.limits.toml", "signoff/dtrig_top.common.toml"]
design = "designs/dtrig_top_eco.json"

[files]
synth = "build/dtrig_top_eco/synth/netlist.v"
def = "build/dtrig_top_eco/final.def"
gds = "build/dtrig_top_eco/dtrig_top.gds"
