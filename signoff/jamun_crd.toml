include = "signoff/jamun_crd.limits.toml"
design = "design.json"

[files]
synth = "build/jamun_crd/synth.v"
def = "build/jamun_crd/final.def"
gds = "build/jamun_crd/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jamun_crd.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jamun_crd.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "crd_channel"
lef = "build/crd_channel/views/crd_channel.lef"
gds = "build/crd_channel/final.gds"
lib = { slow = "build/crd_channel/views/crd_channel.slow.lib", typical = "build/crd_channel/views/crd_channel.typical.lib", fast = "build/crd_channel/views/crd_channel.fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the clk_core tree to the clk_ring tree"

# PORT BUDGETS BEYOND THE SPECIFICATION'S
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.095]
output_ns = [0.0, 0.095]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
