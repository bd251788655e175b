# Router partition, placed four times in the segment
include = "signoff/noc_router.limits.toml"
design = "designs/noc_router.json"

[files]
synth = "build/noc_router/synth/noc_router.v"
def = "build/noc_router/finish.def"
gds = "build/noc_router/noc_router.gds"

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/noc_router.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/noc_router.shift.sdc"]

# Port budgets derived from the top's (NoC segment plan, section Constraints and port budgets)
[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [-0.05, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.05, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [-0.5, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Clock-domain crossings of the fabric adapter and the asynchronous pins
[[crossing]]
scheme = "synchroniser"
from = ["u_fab_adapter.u_done_fifo.rptr_gray", "u_fab_adapter.u_done_fifo.wptr_gray", "u_fab_adapter.u_head_fifo.rptr_gray", "u_fab_adapter.u_head_fifo.wptr_gray", "u_fab_adapter.u_packet.link_state", "u_fab_adapter.u_packet.map_acknowledge", "u_fab_adapter.u_packet.map_dirty", "u_fab_adapter.u_slave.map_request", "u_fab_adapter.u_slave.fab_ready_q", "u_fab_adapter.u_packet.drain_tick", "u_noc_reset_sync.u_sync.q"]
reason = "Gray pointers of the two-clock FIFOs, the link and map-update handshake flags, the drain tick and the synchronized noc_rst_n, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["noc_rst_n", "fab_rst_n"]
reason = "each reset pin passes its own two-flop synchronizer, on assertion and release alike"

[[crossing]]
scheme = "qualified"
from = ["u_fab_adapter.u_done_fifo.storage", "u_fab_adapter.u_head_fifo.storage"]
reason = "FIFO words, read only at entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "qualified"
from = ["u_fab_adapter.u_packet.map_snapshot"]
reason = "held while the map-update handshake crosses, and loaded only after its synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["router_id", "seg_id"]
reason = "straps tied on the device, constant while the segment runs"

# Ports that the netlist ties or leaves unread by design
[[allow]]
what = "constant_output"
names = ["inner_tx_flit[128]", "inner_tx_flit[129]", "inner_tx_flit[130]", "inner_tx_flit[131]", "inner_tx_flit[132]", "inner_tx_flit[133]", "inner_tx_flit[134]", "inner_tx_flit[135]", "inner_tx_flit[136]", "inner_tx_flit[137]", "inner_tx_flit[138]", "mem_tx_flit[128]", "mem_tx_flit[129]", "mem_tx_flit[130]", "mem_tx_flit[131]", "mem_tx_flit[132]", "mem_tx_flit[133]", "mem_tx_flit[134]", "mem_tx_flit[135]", "mem_tx_flit[136]", "mem_tx_flit[137]", "mem_tx_flit[138]", "outer_tx_flit[128]", "outer_tx_flit[129]", "outer_tx_flit[130]", "outer_tx_flit[131]", "outer_tx_flit[132]", "outer_tx_flit[133]", "outer_tx_flit[134]", "outer_tx_flit[135]", "outer_tx_flit[136]", "outer_tx_flit[137]", "outer_tx_flit[138]"]
reason = "reserved flit bits 138:128 are sent as zero, as the link format defines"

[[allow]]
what = "unread_input"
names = ["inner_rx_flit[128]", "inner_rx_flit[129]", "inner_rx_flit[130]", "inner_rx_flit[131]", "inner_rx_flit[132]", "inner_rx_flit[133]", "inner_rx_flit[134]", "inner_rx_flit[135]", "inner_rx_flit[136]", "inner_rx_flit[137]", "inner_rx_flit[138]", "mem_rx_flit[128]", "mem_rx_flit[129]", "mem_rx_flit[130]", "mem_rx_flit[131]", "mem_rx_flit[132]", "mem_rx_flit[133]", "mem_rx_flit[134]", "mem_rx_flit[135]", "mem_rx_flit[136]", "mem_rx_flit[137]", "mem_rx_flit[138]", "outer_rx_flit[128]", "outer_rx_flit[129]", "outer_rx_flit[130]", "outer_rx_flit[131]", "outer_rx_flit[132]", "outer_rx_flit[133]", "outer_rx_flit[134]", "outer_rx_flit[135]", "outer_rx_flit[136]", "outer_rx_flit[137]", "outer_rx_flit[138]"]
reason = "reserved flit bits 138:128 carry nothing, so no register stores them"

[[allow]]
what = "unread_input"
names = ["fab_araddr[0]", "fab_araddr[1]", "fab_araddr[2]", "fab_araddr[3]", "fab_araddr[4]", "fab_awaddr[0]", "fab_awaddr[1]", "fab_awaddr[2]", "fab_awaddr[3]", "fab_awaddr[4]", "fab_wlast"]
reason = "bursts are of 32-byte beats, so the low five address bits are ignored, and a write burst ends by its AWLEN count, not by WLAST"

[[allow]]
what = "unread_input"
names = ["cfg_data[28]", "cfg_data[29]", "cfg_data[30]"]
reason = "the router's configuration words fill fewer than 32 data bits"

# Power from the workload's traffic, after the fabric ports' tag hold that
# follows power-on
[power]
workload = "test=workload"
from_ns = "traffic_from_ns"
