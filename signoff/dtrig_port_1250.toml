# Port partition at the 1,250 MHz grade: the same layout, with core_clk at 800 ps and lnk_clk at 1.6 ns
include = ["signoff/dtrig_port_1250.limits.toml", "signoff/dtrig_port.common.toml"]

# Power at the grade's core clock: the partition bench scales its link clock with it
[power]
workload = "+test=workload +verilator+quiet +period_ns=0.8"

[[mode]]
name = "func"
sdc = ["constraints/dtrig_port.func.sdc"]
vars = { CORE_PERIOD_PS = "800.0", LINK_PERIOD_PS = "1600.0" }

[[mode]]
name = "shift"
sdc = ["constraints/dtrig_port.shift.sdc"]
