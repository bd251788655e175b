# NoC segment top
include = "signoff/noc_segment.limits.toml"
design = "designs/noc_segment.json"

[files]
synth = "build/noc_segment/synth/noc_segment.v"
def = "build/noc_segment/finish.def"
gds = "build/noc_segment/noc_segment.gds"

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.sv"]

# Hardened partitions, from their own runs
[[macro]]
name = "noc_router"
lef = "build/noc_router/noc_router.lef"
gds = "build/noc_router/noc_router.gds"
lib = { slow = "build/noc_router/noc_router_ss.lib", typical = "build/noc_router/noc_router_tt.lib", fast = "build/noc_router/noc_router_ff.lib" }
report = "build/signoff/noc_router/report.json"

[[macro]]
name = "noc_mem"
lef = "build/noc_mem/noc_mem.lef"
gds = "build/noc_mem/noc_mem.gds"
lib = { slow = "build/noc_mem/noc_mem_ss.lib", typical = "build/noc_mem/noc_mem_tt.lib", fast = "build/noc_mem/noc_mem_ff.lib" }
report = "build/signoff/noc_mem/report.json"

[[mode]]
name = "func"
sdc = ["constraints/noc_segment.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/noc_segment.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Ports that the netlist ties or leaves unread by design
[[allow]]
what = "constant_output"
names = ["east_tx_flit[128]", "east_tx_flit[129]", "east_tx_flit[130]", "east_tx_flit[131]", "east_tx_flit[132]", "east_tx_flit[133]", "east_tx_flit[134]", "east_tx_flit[135]", "east_tx_flit[136]", "east_tx_flit[137]", "east_tx_flit[138]", "west_tx_flit[128]", "west_tx_flit[129]", "west_tx_flit[130]", "west_tx_flit[131]", "west_tx_flit[132]", "west_tx_flit[133]", "west_tx_flit[134]", "west_tx_flit[135]", "west_tx_flit[136]", "west_tx_flit[137]", "west_tx_flit[138]"]
reason = "reserved flit bits 138:128 are sent as zero, as the link format defines"

[[allow]]
what = "unread_input"
names = ["east_rx_flit[128]", "east_rx_flit[129]", "east_rx_flit[130]", "east_rx_flit[131]", "east_rx_flit[132]", "east_rx_flit[133]", "east_rx_flit[134]", "east_rx_flit[135]", "east_rx_flit[136]", "east_rx_flit[137]", "east_rx_flit[138]", "west_rx_flit[128]", "west_rx_flit[129]", "west_rx_flit[130]", "west_rx_flit[131]", "west_rx_flit[132]", "west_rx_flit[133]", "west_rx_flit[134]", "west_rx_flit[135]", "west_rx_flit[136]", "west_rx_flit[137]", "west_rx_flit[138]"]
reason = "reserved flit bits 138:128 carry nothing, so no register stores them"

# Asynchronous pins of the top
[[crossing]]
scheme = "other"
from = ["noc_rst_n", "fab_rst_n", "mc_rst_n"]
to = ["u_router*.noc_rst_n", "u_router*.fab_rst_n", "u_mem.noc_rst_n", "u_mem.mc_rst_n"]
reason = "each partition releases its resets through its own two-flop synchronizers, which the partition's own run checks"

[[crossing]]
scheme = "reset"
from = ["noc_rst_n", "fab_rst_n"]
reason = "the top's own registers take each reset through a two-flop synchronizer"

[[crossing]]
scheme = "static"
from = ["seg_id"]
reason = "strap tied on the device, constant while the segment runs"
