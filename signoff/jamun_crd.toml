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

# SUPPLY BUMPS
# Written by scripts/bump_sources.py from the top's DEF: a bump every 30 um in both directions on each rail's
# M9 straps, as the specification derives, rather than a feed over every strap.
[power]
sources.VDD = [["M9", 10.540, 15.531], ["M9", 10.540, 45.531], ["M9", 10.540, 75.531], ["M9", 10.540, 105.531], ["M9", 10.540, 135.531], ["M9", 10.540, 165.531], ["M9", 10.540, 195.531], ["M9", 10.540, 225.531], ["M9", 10.540, 255.531], ["M9", 10.540, 285.531], ["M9", 10.540, 315.531], ["M9", 10.540, 345.531], ["M9", 10.540, 375.531], ["M9", 10.540, 405.531], ["M9", 40.540, 15.531], ["M9", 40.540, 45.531], ["M9", 40.540, 75.531], ["M9", 40.540, 105.531], ["M9", 40.540, 135.531], ["M9", 40.540, 165.531], ["M9", 40.540, 195.531], ["M9", 40.540, 225.531], ["M9", 40.540, 255.531], ["M9", 40.540, 285.531], ["M9", 40.540, 315.531], ["M9", 40.540, 345.531], ["M9", 40.540, 375.531], ["M9", 40.540, 405.531], ["M9", 70.540, 15.531], ["M9", 70.540, 45.531], ["M9", 70.540, 75.531], ["M9", 70.540, 105.531], ["M9", 70.540, 135.531], ["M9", 70.540, 165.531], ["M9", 70.540, 195.531], ["M9", 70.540, 225.531], ["M9", 70.540, 255.531], ["M9", 70.540, 285.531], ["M9", 70.540, 315.531], ["M9", 70.540, 345.531], ["M9", 70.540, 375.531], ["M9", 70.540, 405.531], ["M9", 100.540, 15.531], ["M9", 100.540, 45.531], ["M9", 100.540, 75.531], ["M9", 100.540, 105.531], ["M9", 100.540, 135.531], ["M9", 100.540, 165.531], ["M9", 100.540, 195.531], ["M9", 100.540, 225.531], ["M9", 100.540, 255.531], ["M9", 100.540, 285.531], ["M9", 100.540, 315.531], ["M9", 100.540, 345.531], ["M9", 100.540, 375.531], ["M9", 100.540, 405.531], ["M9", 130.540, 15.531], ["M9", 130.540, 45.531], ["M9", 130.540, 75.531], ["M9", 130.540, 105.531], ["M9", 130.540, 135.531], ["M9", 130.540, 165.531], ["M9", 130.540, 195.531], ["M9", 130.540, 225.531], ["M9", 130.540, 255.531], ["M9", 130.540, 285.531], ["M9", 130.540, 315.531], ["M9", 130.540, 345.531], ["M9", 130.540, 375.531], ["M9", 130.540, 405.531], ["M9", 160.540, 15.531], ["M9", 160.540, 45.531], ["M9", 160.540, 75.531], ["M9", 160.540, 105.531], ["M9", 160.540, 135.531], ["M9", 160.540, 165.531], ["M9", 160.540, 195.531], ["M9", 160.540, 225.531], ["M9", 160.540, 255.531], ["M9", 160.540, 285.531], ["M9", 160.540, 315.531], ["M9", 160.540, 345.531], ["M9", 160.540, 375.531], ["M9", 160.540, 405.531], ["M9", 190.540, 15.531], ["M9", 190.540, 45.531], ["M9", 190.540, 75.531], ["M9", 190.540, 105.531], ["M9", 190.540, 135.531], ["M9", 190.540, 165.531], ["M9", 190.540, 195.531], ["M9", 190.540, 225.531], ["M9", 190.540, 255.531], ["M9", 190.540, 285.531], ["M9", 190.540, 315.531], ["M9", 190.540, 345.531], ["M9", 190.540, 375.531], ["M9", 190.540, 405.531], ["M9", 220.540, 15.531], ["M9", 220.540, 45.531], ["M9", 220.540, 75.531], ["M9", 220.540, 105.531], ["M9", 220.540, 135.531], ["M9", 220.540, 165.531], ["M9", 220.540, 195.531], ["M9", 220.540, 225.531], ["M9", 220.540, 255.531], ["M9", 220.540, 285.531], ["M9", 220.540, 315.531], ["M9", 220.540, 345.531], ["M9", 220.540, 375.531], ["M9", 220.540, 405.531], ["M9", 250.540, 15.531], ["M9", 250.540, 45.531], ["M9", 250.540, 75.531], ["M9", 250.540, 105.531], ["M9", 250.540, 135.531], ["M9", 250.540, 165.531], ["M9", 250.540, 195.531], ["M9", 250.540, 225.531], ["M9", 250.540, 255.531], ["M9", 250.540, 285.531], ["M9", 250.540, 315.531], ["M9", 250.540, 345.531], ["M9", 250.540, 375.531], ["M9", 250.540, 405.531], ["M9", 280.540, 15.531], ["M9", 280.540, 45.531], ["M9", 280.540, 75.531], ["M9", 280.540, 105.531], ["M9", 280.540, 135.531], ["M9", 280.540, 165.531], ["M9", 280.540, 195.531], ["M9", 280.540, 225.531], ["M9", 280.540, 255.531], ["M9", 280.540, 285.531], ["M9", 280.540, 315.531], ["M9", 280.540, 345.531], ["M9", 280.540, 375.531], ["M9", 280.540, 405.531]]
sources.VSS = [["M9", 3.040, 15.531], ["M9", 3.040, 45.531], ["M9", 3.040, 75.531], ["M9", 3.040, 105.531], ["M9", 3.040, 135.531], ["M9", 3.040, 165.531], ["M9", 3.040, 195.531], ["M9", 3.040, 225.531], ["M9", 3.040, 255.531], ["M9", 3.040, 285.531], ["M9", 3.040, 315.531], ["M9", 3.040, 345.531], ["M9", 3.040, 375.531], ["M9", 3.040, 405.531], ["M9", 33.040, 15.531], ["M9", 33.040, 45.531], ["M9", 33.040, 75.531], ["M9", 33.040, 105.531], ["M9", 33.040, 135.531], ["M9", 33.040, 165.531], ["M9", 33.040, 195.531], ["M9", 33.040, 225.531], ["M9", 33.040, 255.531], ["M9", 33.040, 285.531], ["M9", 33.040, 315.531], ["M9", 33.040, 345.531], ["M9", 33.040, 375.531], ["M9", 33.040, 405.531], ["M9", 63.040, 15.531], ["M9", 63.040, 45.531], ["M9", 63.040, 75.531], ["M9", 63.040, 105.531], ["M9", 63.040, 135.531], ["M9", 63.040, 165.531], ["M9", 63.040, 195.531], ["M9", 63.040, 225.531], ["M9", 63.040, 255.531], ["M9", 63.040, 285.531], ["M9", 63.040, 315.531], ["M9", 63.040, 345.531], ["M9", 63.040, 375.531], ["M9", 63.040, 405.531], ["M9", 93.040, 15.531], ["M9", 93.040, 45.531], ["M9", 93.040, 75.531], ["M9", 93.040, 105.531], ["M9", 93.040, 135.531], ["M9", 93.040, 165.531], ["M9", 93.040, 195.531], ["M9", 93.040, 225.531], ["M9", 93.040, 255.531], ["M9", 93.040, 285.531], ["M9", 93.040, 315.531], ["M9", 93.040, 345.531], ["M9", 93.040, 375.531], ["M9", 93.040, 405.531], ["M9", 123.040, 15.531], ["M9", 123.040, 45.531], ["M9", 123.040, 75.531], ["M9", 123.040, 105.531], ["M9", 123.040, 135.531], ["M9", 123.040, 165.531], ["M9", 123.040, 195.531], ["M9", 123.040, 225.531], ["M9", 123.040, 255.531], ["M9", 123.040, 285.531], ["M9", 123.040, 315.531], ["M9", 123.040, 345.531], ["M9", 123.040, 375.531], ["M9", 123.040, 405.531], ["M9", 153.040, 15.531], ["M9", 153.040, 45.531], ["M9", 153.040, 75.531], ["M9", 153.040, 105.531], ["M9", 153.040, 135.531], ["M9", 153.040, 165.531], ["M9", 153.040, 195.531], ["M9", 153.040, 225.531], ["M9", 153.040, 255.531], ["M9", 153.040, 285.531], ["M9", 153.040, 315.531], ["M9", 153.040, 345.531], ["M9", 153.040, 375.531], ["M9", 153.040, 405.531], ["M9", 183.040, 15.531], ["M9", 183.040, 45.531], ["M9", 183.040, 75.531], ["M9", 183.040, 105.531], ["M9", 183.040, 135.531], ["M9", 183.040, 165.531], ["M9", 183.040, 195.531], ["M9", 183.040, 225.531], ["M9", 183.040, 255.531], ["M9", 183.040, 285.531], ["M9", 183.040, 315.531], ["M9", 183.040, 345.531], ["M9", 183.040, 375.531], ["M9", 183.040, 405.531], ["M9", 213.040, 15.531], ["M9", 213.040, 45.531], ["M9", 213.040, 75.531], ["M9", 213.040, 105.531], ["M9", 213.040, 135.531], ["M9", 213.040, 165.531], ["M9", 213.040, 195.531], ["M9", 213.040, 225.531], ["M9", 213.040, 255.531], ["M9", 213.040, 285.531], ["M9", 213.040, 315.531], ["M9", 213.040, 345.531], ["M9", 213.040, 375.531], ["M9", 213.040, 405.531], ["M9", 243.040, 15.531], ["M9", 243.040, 45.531], ["M9", 243.040, 75.531], ["M9", 243.040, 105.531], ["M9", 243.040, 135.531], ["M9", 243.040, 165.531], ["M9", 243.040, 195.531], ["M9", 243.040, 225.531], ["M9", 243.040, 255.531], ["M9", 243.040, 285.531], ["M9", 243.040, 315.531], ["M9", 243.040, 345.531], ["M9", 243.040, 375.531], ["M9", 243.040, 405.531], ["M9", 273.040, 15.531], ["M9", 273.040, 45.531], ["M9", 273.040, 75.531], ["M9", 273.040, 105.531], ["M9", 273.040, 135.531], ["M9", 273.040, 165.531], ["M9", 273.040, 195.531], ["M9", 273.040, 225.531], ["M9", 273.040, 255.531], ["M9", 273.040, 285.531], ["M9", 273.040, 315.531], ["M9", 273.040, 345.531], ["M9", 273.040, 375.531], ["M9", 273.040, 405.531]]
