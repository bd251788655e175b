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
