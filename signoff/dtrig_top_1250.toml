# Top at the 1,250 MHz grade: the same layout, with core_clk at 800 ps and lnk_clk0-7 at 1.6 ns
include = ["signoff/dtrig_top_1250.limits.toml", "signoff/dtrig_top.common.toml"]

# Power at the grade's core clock; the top bench keeps its links at 1777.8 ps, so the top's own
# power is taken with its links at 90% of the grade's full rate
[power]
workload = "+test=workload +verilator+quiet +period_ns=0.8"

[[mode]]
name = "func"
sdc = ["constraints/dtrig_top.func.sdc"]
vars = { CORE_PERIOD_PS = "800.0", LINK_PERIOD_PS = "1600.0" }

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
report = "build/signoff/dtrig_port_1250/report.json"
