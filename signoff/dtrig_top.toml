# Top: eight port partitions, sixteen SRAMs, compare engine, ring master and clock controller; the 1,125 MHz grade
include = ["signoff/dtrig_top.limits.toml", "signoff/dtrig_top.common.toml"]

[[mode]]
name = "func"
sdc = ["constraints/dtrig_top.func.sdc"]
vars = { CORE_PERIOD_PS = "888.9", LINK_PERIOD_PS = "1777.8" }

[[mode]]
name = "shift"
sdc = ["constraints/dtrig_top.shift.sdc"]

# The port partition, hardened once; its views come from its own routed layout, one corner a session.
# Both grades sign off the same partition GDS, so this grade's levels and power read this grade's
# partition run.
[[macro]]
name = "dtrig_port"
lef = "build/dtrig_port/views/dtrig_port.lef"
gds = "build/dtrig_port/dtrig_port.gds"
lib = { SS = "build/dtrig_port/views/dtrig_port_SS.lib", TT = "build/dtrig_port/views/dtrig_port_TT.lib", FF = "build/dtrig_port/views/dtrig_port_FF.lib" }
report = "build/signoff/dtrig_port/report.json"
