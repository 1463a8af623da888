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
