# Top: eight port partitions, sixteen SRAMs, compare engine, ring master and clock controller
include = "signoff/dtrig_top.limits.toml"
design = "designs/dtrig_top.json"

[files]
synth = "build/dtrig_top/synth/netlist.v"

[[mode]]
name = "func"
sdc = ["constraints/dtrig_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dtrig_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

# The port partition, hardened once; its views come from its own flow
[[macro]]
name = "dtrig_port"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the chains are stitched after placement"

# Shift: the tester's budget on every data and scan port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.400, 2.000]
output_ns = [0.0, 2.000]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
