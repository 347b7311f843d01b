# Port partition, both grades: the layout's files, scan, port budgets and crossings. Each grade's
# configuration (dtrig_port.toml, dtrig_port_1250.toml) includes this with its own limits and gives
# the constraints its periods.
design = "designs/dtrig_port.json"

[files]
synth = "build/dtrig_port/synth/netlist.v"
def = "build/dtrig_port/final.def"
gds = "build/dtrig_port/dtrig_port.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the chains are stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock pin's tree to another; transparent while the leaving flop's clock is low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no clock gate or test mux of its own, so test_mode is only carried to its boundary; the top's gates and clock muxes take it"

# Port budgets of the partition, split with the top: the top's share in ps is the same at both grades
# (wire and its own register), so the partition's share is what the period leaves (the constraints
# and the specification give each reason)
[[timing.port]]
name = "ppi_rx_*"
modes = ["func"]
input_ns = [0.100, 0.800]
against = "pin"

[[timing.port]]
name = "wr_credit"
modes = ["func"]
input_ns = [0.030, 0.450]

[[timing.port]]
name = "wr_*"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "evt_*"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "core_idle"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "lnk_active"
modes = ["func"]
output_ns = [0.0, 0.900]

[[timing.port]]
name = "ring_pending"
modes = ["func"]
output_ns = [0.0, 2.500]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.030, 2.000]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.000]

# Chain heads in functional mode: scan_en is 0, so the delay only keeps them constrained
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.450]

# Shift: the tester's budget on every data and scan port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.400, 2.000]
output_ns = [0.400, 2.000]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_write.write_gray", "u_fifo_read.read_gray", "u_fifo_read.clear_request", "u_fifo_write.clear_ack", "u_fifo_write.link_ok"]
reason = "link FIFO: Gray-coded pointers and the four-phase clear handshake, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_toggle", "u_ring_core.ack_toggle", "u_ring_core.realign_request", "u_ring_node.realign_ack", "u_ring_node.ring_ok"]
reason = "ring node: request and acknowledge toggles, the realign handshake and the ring side's ready flag, each through a two-flop synchronizer. No reset changes a toggle; the realignment clears them while neither side takes a change for a request or an answer"

[[crossing]]
scheme = "qualified"
from = ["u_fifo_write.storage"]
to = ["u_fifo_read.word_data", "u_fifo_read.word_end", "u_fifo_read.word_mask"]
reason = "FIFO words are read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_addr", "u_ring_node.request_wdata", "u_ring_node.request_read"]
to = ["u_ring_core.access_addr", "u_ring_core.access_wdata", "u_ring_core.access_write"]
reason = "the request fields are loaded only with a change of the request toggle, on a realigned crossing with no request waiting, and no reset changes them, so they are held until the acknowledge has crossed back or a realignment has dropped the request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_core.response_rdata"]
to = ["u_ring_node.answer_data"]
reason = "the response data changes only with the acknowledge toggle and no reset changes it, so it is held from the toggle's change until the next request"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1"]
modes = ["func"]
reason = "raw core reset into the partition's own synchronizer"

[[crossing]]
scheme = "reset"
from = ["lnk_rst_n"]
to = ["u_lnk_reset.stage1"]
modes = ["func"]
reason = "raw link reset into the partition's own synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1"]
modes = ["func"]
reason = "raw ring reset into the partition's own synchronizer"
