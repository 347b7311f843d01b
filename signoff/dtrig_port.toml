# Port partition, hardened once and placed eight times: the 1,125 MHz grade
include = ["signoff/dtrig_port.limits.toml", "signoff/dtrig_port.common.toml"]

[[mode]]
name = "func"
sdc = ["constraints/dtrig_port.func.sdc"]
vars = { CORE_PERIOD_PS = "888.9", LINK_PERIOD_PS = "1777.8" }

[[mode]]
name = "shift"
sdc = ["constraints/dtrig_port.shift.sdc"]
