include = "signoff/crd_channel.limits.toml"
design = "designs/crd_channel.json"

[files]
synth = "build/crd_channel/synth.v"
def = "build/crd_channel/final.def"
gds = "build/crd_channel/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/crd_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crd_channel.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# PORT BUDGETS
# The channel's budgets are its own, derived from the top's floorplan: every neighbour is a short hop across
# a gap or into a strip, so each side of a registered port gets half the period.
# The identity straps are tied at the top.
[[timing.port]]
name = "channel_id*"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
