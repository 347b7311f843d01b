# Top, both grades: the layout's files, the SRAM, scan, port budgets and crossings. Each grade's
# configuration (dtrig_top.toml, dtrig_top_1250.toml) includes this with its own limits, gives the
# constraints its periods and names its own grade's partition run.
design = "designs/dtrig_top.json"

[files]
synth = "build/dtrig_top/synth/netlist.v"
def = "build/dtrig_top/final.def"
gds = "build/dtrig_top/dtrig_top.gds"


[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, "u_port*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the chains are stitched after placement, through the partitions' chains; the RTL ties the partitions' scan inputs low, and with scan_en at 0 no partition register takes them"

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

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_port*.lnk_active", "u_port*.ring_pending", "u_ring_master.align_req", "u_ring_master.req_toggle", "u_ring_master.u_core.ack_toggle", "u_ring_master.u_core.align_ack", "u_ring_master.u_core.core_up"]
reason = "wake requests from the partitions' link and ring sides, and the ring master's request, acknowledge, realign and ready flags, each through a two-flop synchronizer. No reset changes a toggle of the ring master; the alignment clears them while neither side takes a change for a request or an answer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_master.request"]
to = ["u_ring_master.u_core.*"]
reason = "the request fields change a ring cycle before the request toggle and not again until its acknowledge has crossed; a ring reset leaves them and the toggle, and align_req, high from the reset on, keeps the core side from taking a request until the alignment has cleared the toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring_master.u_core.ack_rdata"]
to = ["u_ring_master.response"]
reason = "the response data changes only with the acknowledge toggle and no reset changes it, so it is held from the toggle's change until the next request"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
to = ["u_port*.scan_in"]
reason = "scan links into the partitions' chains; in functional mode the partitions' scan_en is 0, so no register takes them, and in shift every register runs on scan_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1"]
modes = ["func"]
reason = "raw core reset into the top's synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1"]
modes = ["func"]
reason = "raw ring reset into the top's synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n", "lnk_rst_n*"]
to = ["u_port*.core_rst_n", "u_port*.ring_rst_n", "u_port*.lnk_rst_n"]
reason = "raw resets into the partitions, each of which synchronizes them in its own domains; the partition's own sign-off checks those synchronizers"
