# Top: eight port partitions, sixteen SRAMs, compare engine, ring master and clock controller
include = "signoff/dtrig_top.limits.toml"
design = "designs/dtrig_top.json"

[files]
synth = "build/dtrig_top/synth/netlist.v"
def = "build/dtrig_top/final.def"
gds = "build/dtrig_top/dtrig_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/dtrig_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dtrig_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

# The port partition, hardened once; its views come from its own routed layout, one corner a session
[[macro]]
name = "dtrig_port"
lef = "build/dtrig_port/views/dtrig_port.lef"
gds = "build/dtrig_port/dtrig_port.gds"
lib = { SS = "build/dtrig_port/views/dtrig_port_SS.lib", TT = "build/dtrig_port/views/dtrig_port_TT.lib", FF = "build/dtrig_port/views/dtrig_port_FF.lib" }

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another or into a partition's chain; transparent while the leaving register's clock is low"
