# Memory partition of the segment
include = "signoff/noc_mem.limits.toml"
design = "designs/noc_mem.json"

[files]
synth = "build/noc_mem/synth/noc_mem.v"
def = "build/noc_mem/finish.def"
gds = "build/noc_mem/noc_mem.gds"

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/noc_mem.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/noc_mem.shift.sdc"]

# Port budgets derived from the top's (NoC segment plan, section Constraints and port budgets).
# The two mc_clk scan chains' ports run on mc_clk and cross the same south channel
# as the controller port, so they carry its budget (scan_in and scan_out 24 and 25).
[[timing.port]]
name = ["mc_*", "scan_in[24]", "scan_in[25]", "scan_out[24]", "scan_out[25]"]
modes = ["func"]
input_ns = [-0.05, 0.57]
output_ns = [0.0, 0.57]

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

# Ports that the netlist leaves unread by design
[[allow]]
what = "unread_input"
names = ["rtr0_rx_flit[128]", "rtr0_rx_flit[129]", "rtr0_rx_flit[130]", "rtr0_rx_flit[131]", "rtr0_rx_flit[132]", "rtr0_rx_flit[133]", "rtr0_rx_flit[134]", "rtr0_rx_flit[135]", "rtr0_rx_flit[136]", "rtr0_rx_flit[137]", "rtr0_rx_flit[138]", "rtr1_rx_flit[128]", "rtr1_rx_flit[129]", "rtr1_rx_flit[130]", "rtr1_rx_flit[131]", "rtr1_rx_flit[132]", "rtr1_rx_flit[133]", "rtr1_rx_flit[134]", "rtr1_rx_flit[135]", "rtr1_rx_flit[136]", "rtr1_rx_flit[137]", "rtr1_rx_flit[138]", "rtr2_rx_flit[128]", "rtr2_rx_flit[129]", "rtr2_rx_flit[130]", "rtr2_rx_flit[131]", "rtr2_rx_flit[132]", "rtr2_rx_flit[133]", "rtr2_rx_flit[134]", "rtr2_rx_flit[135]", "rtr2_rx_flit[136]", "rtr2_rx_flit[137]", "rtr2_rx_flit[138]", "rtr3_rx_flit[128]", "rtr3_rx_flit[129]", "rtr3_rx_flit[130]", "rtr3_rx_flit[131]", "rtr3_rx_flit[132]", "rtr3_rx_flit[133]", "rtr3_rx_flit[134]", "rtr3_rx_flit[135]", "rtr3_rx_flit[136]", "rtr3_rx_flit[137]", "rtr3_rx_flit[138]"]
reason = "reserved flit bits 138:128 carry nothing, so no register stores them"

[[allow]]
what = "unread_input"
names = ["rtr0_tx_credit[0]", "rtr1_tx_credit[0]", "rtr2_tx_credit[0]", "rtr3_tx_credit[0]"]
reason = "the memory partition sends responses on VC 1 alone, so credits of VC 0 come back unused"

[[allow]]
what = "unread_input"
names = ["cfg_data[4]", "cfg_data[5]", "cfg_data[6]", "cfg_data[7]", "cfg_data[8]", "cfg_data[9]", "cfg_data[10]", "cfg_data[11]", "cfg_data[12]", "cfg_data[13]", "cfg_data[14]", "cfg_data[15]", "cfg_data[16]", "cfg_data[17]", "cfg_data[18]", "cfg_data[19]", "cfg_data[20]", "cfg_data[21]", "cfg_data[22]", "cfg_data[23]", "cfg_data[24]", "cfg_data[25]", "cfg_data[26]", "cfg_data[27]", "cfg_data[28]", "cfg_data[29]", "cfg_data[30]", "cfg_data[31]"]
reason = "the memory partition's configuration words fill four data bits"

# Clock-domain crossings between noc_clk and mc_clk, and the asynchronous pins
[[crossing]]
scheme = "synchroniser"
from = ["mc_cross", "noc_cross", "u_cmd_fifo.rptr_gray", "u_cmd_fifo.wptr_gray", "u_mc.read_held", "u_mc.write_held", "u_read_done_fifo.rptr_gray", "u_read_done_fifo.wptr_gray", "u_write_done_fifo.rptr_gray", "u_write_done_fifo.wptr_gray"]
reason = "Gray pointers of the three two-clock FIFOs, the restart handshake states of each side and the controller's held-slot flags, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["noc_rst_n", "mc_rst_n", "u_mc_reset_sync.u_sync.q", "u_noc_reset_sync.u_sync.q"]
reason = "each reset pin passes its own two-flop synchronizer, on assertion and release alike, and each side's synchronized reset reaches the other side only through a synchronizer, to stop both sides at power-on"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_fifo.storage", "u_write_done_fifo.storage", "u_read_done_fifo.storage"]
reason = "FIFO words, read only at entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "static"
from = ["seg_id"]
reason = "strap tied on the device, constant while the segment runs"

# Power from the workload's traffic, after the fabric ports' tag hold that
# follows power-on
[power]
workload = "test=workload"
from_ns = "traffic_from_ns"
