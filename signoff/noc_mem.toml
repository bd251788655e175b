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

# Port budgets derived from the top's (NoC segment plan, section Constraints and port budgets)
[[timing.port]]
name = ["mc_*"]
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
