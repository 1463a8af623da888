include = "signoff/jamun_crd.limits.toml"
design = "design.json"
# The constraint audit of the channel had not finished after sign-off's own time-outs.
patience = 3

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

# RATE WITH UNEQUAL HOST LATENCIES
# The main bench holds twelve runs, the most it may have. These runs give host 3 or host 1 a later answer, so
# that the phase of host 3's stream is corrected, and they fail when it is not. phase_sparse checks each
# correction against the phases on light traffic.
[[extra_bench]]
top = "crd_tb"
files = ["tb/crd_tb_pkg.sv", "tb/crd_tb_host.sv", "tb/crd_tb_east.sv", "tb/crd_tb_ring.sv", "tb/crd_tb.sv"]
plusargs = ["+test=rate_skew5", "+test=rate_skew7", "+test=rate_late1", "+test=phase_sparse"]

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the clk_core tree to the clk_ring tree"

[[allow]]
what = "unread_input"
names = [
  "cpl0_header[10]", "cpl0_header[11]", "cpl0_header[12]", "cpl0_header[13]", "cpl0_header[15]", "cpl0_header[16]",
  "cpl0_header[17]", "cpl0_header[18]", "cpl0_header[20]", "cpl0_header[21]", "cpl0_header[22]", "cpl0_header[44]",
  "cpl0_header[48]", "cpl0_header[49]", "cpl0_header[50]", "cpl0_header[51]", "cpl0_header[52]", "cpl0_header[53]",
  "cpl0_header[54]", "cpl0_header[55]", "cpl0_header[56]", "cpl0_header[57]", "cpl0_header[58]", "cpl0_header[59]",
  "cpl0_header[60]", "cpl0_header[61]", "cpl0_header[62]", "cpl0_header[63]", "cpl0_header[71]", "cpl0_header[80]",
  "cpl0_header[81]", "cpl0_header[82]", "cpl0_header[83]", "cpl0_header[84]", "cpl0_header[85]", "cpl0_header[86]",
  "cpl0_header[87]", "cpl0_header[88]", "cpl0_header[89]", "cpl0_header[90]", "cpl0_header[91]", "cpl0_header[92]",
  "cpl0_header[93]", "cpl0_header[94]", "cpl0_header[95]", "cpl1_header[10]", "cpl1_header[11]", "cpl1_header[12]",
  "cpl1_header[13]", "cpl1_header[15]", "cpl1_header[16]", "cpl1_header[17]", "cpl1_header[18]", "cpl1_header[20]",
  "cpl1_header[21]", "cpl1_header[22]", "cpl1_header[44]", "cpl1_header[48]", "cpl1_header[49]", "cpl1_header[50]",
  "cpl1_header[51]", "cpl1_header[52]", "cpl1_header[53]", "cpl1_header[54]", "cpl1_header[55]", "cpl1_header[56]",
  "cpl1_header[57]", "cpl1_header[58]", "cpl1_header[59]", "cpl1_header[60]", "cpl1_header[61]", "cpl1_header[62]",
  "cpl1_header[63]", "cpl1_header[71]", "cpl1_header[80]", "cpl1_header[81]", "cpl1_header[82]", "cpl1_header[83]",
  "cpl1_header[84]", "cpl1_header[85]", "cpl1_header[86]", "cpl1_header[87]", "cpl1_header[88]", "cpl1_header[89]",
  "cpl1_header[90]", "cpl1_header[91]", "cpl1_header[92]", "cpl1_header[93]", "cpl1_header[94]", "cpl1_header[95]",
  "cpl2_header[10]", "cpl2_header[11]", "cpl2_header[12]", "cpl2_header[13]", "cpl2_header[15]", "cpl2_header[16]",
  "cpl2_header[17]", "cpl2_header[18]", "cpl2_header[20]", "cpl2_header[21]", "cpl2_header[22]", "cpl2_header[44]",
  "cpl2_header[48]", "cpl2_header[49]", "cpl2_header[50]", "cpl2_header[51]", "cpl2_header[52]", "cpl2_header[53]",
  "cpl2_header[54]", "cpl2_header[55]", "cpl2_header[56]", "cpl2_header[57]", "cpl2_header[58]", "cpl2_header[59]",
  "cpl2_header[60]", "cpl2_header[61]", "cpl2_header[62]", "cpl2_header[63]", "cpl2_header[71]", "cpl2_header[80]",
  "cpl2_header[81]", "cpl2_header[82]", "cpl2_header[83]", "cpl2_header[84]", "cpl2_header[85]", "cpl2_header[86]",
  "cpl2_header[87]", "cpl2_header[88]", "cpl2_header[89]", "cpl2_header[90]", "cpl2_header[91]", "cpl2_header[92]",
  "cpl2_header[93]", "cpl2_header[94]", "cpl2_header[95]", "cpl3_header[10]", "cpl3_header[11]", "cpl3_header[12]",
  "cpl3_header[13]", "cpl3_header[15]", "cpl3_header[16]", "cpl3_header[17]", "cpl3_header[18]", "cpl3_header[20]",
  "cpl3_header[21]", "cpl3_header[22]", "cpl3_header[44]", "cpl3_header[48]", "cpl3_header[49]", "cpl3_header[50]",
  "cpl3_header[51]", "cpl3_header[52]", "cpl3_header[53]", "cpl3_header[54]", "cpl3_header[55]", "cpl3_header[56]",
  "cpl3_header[57]", "cpl3_header[58]", "cpl3_header[59]", "cpl3_header[60]", "cpl3_header[61]", "cpl3_header[62]",
  "cpl3_header[63]", "cpl3_header[71]", "cpl3_header[80]", "cpl3_header[81]", "cpl3_header[82]", "cpl3_header[83]",
  "cpl3_header[84]", "cpl3_header[85]", "cpl3_header[86]", "cpl3_header[87]", "cpl3_header[88]", "cpl3_header[89]",
  "cpl3_header[90]", "cpl3_header[91]", "cpl3_header[92]", "cpl3_header[93]", "cpl3_header[94]", "cpl3_header[95]",
]
reason = "completion header fields that the engine does not use (the Jamun-CRD interface, section Completions): they stay on the port for the switch's one header format"

# CLOCK CROSSINGS
# The two clocks meet in ring node 0 (request and acknowledge through two flops each, data held by the
# sender) and in the reset controller, whose synchronized resets cross into the other domain.
[[crossing]]
scheme = "synchroniser"
from = ["u_node0.ack_core", "u_node0.req_ring"]
reason = "four-phase request and acknowledge of ring node 0, two flops on each side"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset.u_ring_reset_sync.u_sync.sync_q"]
reason = "the raw ring reset enters its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_core_reset_sync.u_sync.sync_q"]
reason = "the raw core reset enters its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset.regs_rst_n", "u_reset.u_ring_reset_sync.u_sync.sync_q[1]"]
reason = "each synchronized reset reaches the other domain only through a synchronizer of its own"

[[crossing]]
scheme = "other"
from = ["u_channel*.scan_out", "u_reset.channel_ring_rst_n"]
to = ["scan_out"]
reason = "scan chains end there, and the stitch by location picks which ring reset register ends a chain; scan_out is read only in shift, where one clock drives both trees"

[[crossing]]
scheme = "other"
from = ["u_reset.channel_core_rst_n"]
to = ["u_channel*.core_rst_n"]
reason = "each channel synchronizes its core reset into its ring side itself (channel sign-off, crossings)"

[[crossing]]
scheme = "qualified"
from = ["u_node0.reply_error", "u_node0.reply_rdata"]
to = ["u_node0.ring_out_data"]
reason = "the core side holds its reply until the ring side has seen the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_node0.hold_addr", "u_node0.hold_wdata", "u_node0.hold_write"]
reason = "the ring side holds the access until the core side has seen the synchronized request"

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
sources.VDD = [["M9", 8.040, 15.531], ["M9", 8.040, 45.531], ["M9", 8.040, 75.531], ["M9", 8.040, 105.531], ["M9", 8.040, 135.531], ["M9", 8.040, 165.531], ["M9", 8.040, 195.531], ["M9", 8.040, 225.531], ["M9", 8.040, 255.531], ["M9", 8.040, 285.531], ["M9", 8.040, 315.531], ["M9", 8.040, 345.531], ["M9", 8.040, 375.531], ["M9", 8.040, 405.531], ["M9", 38.040, 15.531], ["M9", 38.040, 45.531], ["M9", 38.040, 75.531], ["M9", 38.040, 105.531], ["M9", 38.040, 135.531], ["M9", 38.040, 165.531], ["M9", 38.040, 195.531], ["M9", 38.040, 225.531], ["M9", 38.040, 255.531], ["M9", 38.040, 285.531], ["M9", 38.040, 315.531], ["M9", 38.040, 345.531], ["M9", 38.040, 375.531], ["M9", 38.040, 405.531], ["M9", 68.040, 15.531], ["M9", 68.040, 45.531], ["M9", 68.040, 75.531], ["M9", 68.040, 105.531], ["M9", 68.040, 135.531], ["M9", 68.040, 165.531], ["M9", 68.040, 195.531], ["M9", 68.040, 225.531], ["M9", 68.040, 255.531], ["M9", 68.040, 285.531], ["M9", 68.040, 315.531], ["M9", 68.040, 345.531], ["M9", 68.040, 375.531], ["M9", 68.040, 405.531], ["M9", 98.040, 15.531], ["M9", 98.040, 45.531], ["M9", 98.040, 75.531], ["M9", 98.040, 105.531], ["M9", 98.040, 135.531], ["M9", 98.040, 165.531], ["M9", 98.040, 195.531], ["M9", 98.040, 225.531], ["M9", 98.040, 255.531], ["M9", 98.040, 285.531], ["M9", 98.040, 315.531], ["M9", 98.040, 345.531], ["M9", 98.040, 375.531], ["M9", 98.040, 405.531], ["M9", 128.040, 15.531], ["M9", 128.040, 45.531], ["M9", 128.040, 75.531], ["M9", 128.040, 105.531], ["M9", 128.040, 135.531], ["M9", 128.040, 165.531], ["M9", 128.040, 195.531], ["M9", 128.040, 225.531], ["M9", 128.040, 255.531], ["M9", 128.040, 285.531], ["M9", 128.040, 315.531], ["M9", 128.040, 345.531], ["M9", 128.040, 375.531], ["M9", 128.040, 405.531], ["M9", 158.040, 15.531], ["M9", 158.040, 45.531], ["M9", 158.040, 75.531], ["M9", 158.040, 105.531], ["M9", 158.040, 135.531], ["M9", 158.040, 165.531], ["M9", 158.040, 195.531], ["M9", 158.040, 225.531], ["M9", 158.040, 255.531], ["M9", 158.040, 285.531], ["M9", 158.040, 315.531], ["M9", 158.040, 345.531], ["M9", 158.040, 375.531], ["M9", 158.040, 405.531], ["M9", 188.040, 15.531], ["M9", 188.040, 45.531], ["M9", 188.040, 75.531], ["M9", 188.040, 105.531], ["M9", 188.040, 135.531], ["M9", 188.040, 165.531], ["M9", 188.040, 195.531], ["M9", 188.040, 225.531], ["M9", 188.040, 255.531], ["M9", 188.040, 285.531], ["M9", 188.040, 315.531], ["M9", 188.040, 345.531], ["M9", 188.040, 375.531], ["M9", 188.040, 405.531], ["M9", 218.040, 15.531], ["M9", 218.040, 45.531], ["M9", 218.040, 75.531], ["M9", 218.040, 105.531], ["M9", 218.040, 135.531], ["M9", 218.040, 165.531], ["M9", 218.040, 195.531], ["M9", 218.040, 225.531], ["M9", 218.040, 255.531], ["M9", 218.040, 285.531], ["M9", 218.040, 315.531], ["M9", 218.040, 345.531], ["M9", 218.040, 375.531], ["M9", 218.040, 405.531], ["M9", 248.040, 15.531], ["M9", 248.040, 45.531], ["M9", 248.040, 75.531], ["M9", 248.040, 105.531], ["M9", 248.040, 135.531], ["M9", 248.040, 165.531], ["M9", 248.040, 195.531], ["M9", 248.040, 225.531], ["M9", 248.040, 255.531], ["M9", 248.040, 285.531], ["M9", 248.040, 315.531], ["M9", 248.040, 345.531], ["M9", 248.040, 375.531], ["M9", 248.040, 405.531], ["M9", 278.040, 15.531], ["M9", 278.040, 45.531], ["M9", 278.040, 75.531], ["M9", 278.040, 105.531], ["M9", 278.040, 135.531], ["M9", 278.040, 165.531], ["M9", 278.040, 195.531], ["M9", 278.040, 225.531], ["M9", 278.040, 255.531], ["M9", 278.040, 285.531], ["M9", 278.040, 315.531], ["M9", 278.040, 345.531], ["M9", 278.040, 375.531], ["M9", 278.040, 405.531]]
sources.VSS = [["M9", 3.040, 15.531], ["M9", 3.040, 45.531], ["M9", 3.040, 75.531], ["M9", 3.040, 105.531], ["M9", 3.040, 135.531], ["M9", 3.040, 165.531], ["M9", 3.040, 195.531], ["M9", 3.040, 225.531], ["M9", 3.040, 255.531], ["M9", 3.040, 285.531], ["M9", 3.040, 315.531], ["M9", 3.040, 345.531], ["M9", 3.040, 375.531], ["M9", 3.040, 405.531], ["M9", 33.040, 15.531], ["M9", 33.040, 45.531], ["M9", 33.040, 75.531], ["M9", 33.040, 105.531], ["M9", 33.040, 135.531], ["M9", 33.040, 165.531], ["M9", 33.040, 195.531], ["M9", 33.040, 225.531], ["M9", 33.040, 255.531], ["M9", 33.040, 285.531], ["M9", 33.040, 315.531], ["M9", 33.040, 345.531], ["M9", 33.040, 375.531], ["M9", 33.040, 405.531], ["M9", 63.040, 15.531], ["M9", 63.040, 45.531], ["M9", 63.040, 75.531], ["M9", 63.040, 105.531], ["M9", 63.040, 135.531], ["M9", 63.040, 165.531], ["M9", 63.040, 195.531], ["M9", 63.040, 225.531], ["M9", 63.040, 255.531], ["M9", 63.040, 285.531], ["M9", 63.040, 315.531], ["M9", 63.040, 345.531], ["M9", 63.040, 375.531], ["M9", 63.040, 405.531], ["M9", 93.040, 15.531], ["M9", 93.040, 45.531], ["M9", 93.040, 75.531], ["M9", 93.040, 105.531], ["M9", 93.040, 135.531], ["M9", 93.040, 165.531], ["M9", 93.040, 195.531], ["M9", 93.040, 225.531], ["M9", 93.040, 255.531], ["M9", 93.040, 285.531], ["M9", 93.040, 315.531], ["M9", 93.040, 345.531], ["M9", 93.040, 375.531], ["M9", 93.040, 405.531], ["M9", 123.040, 15.531], ["M9", 123.040, 45.531], ["M9", 123.040, 75.531], ["M9", 123.040, 105.531], ["M9", 123.040, 135.531], ["M9", 123.040, 165.531], ["M9", 123.040, 195.531], ["M9", 123.040, 225.531], ["M9", 123.040, 255.531], ["M9", 123.040, 285.531], ["M9", 123.040, 315.531], ["M9", 123.040, 345.531], ["M9", 123.040, 375.531], ["M9", 123.040, 405.531], ["M9", 153.040, 15.531], ["M9", 153.040, 45.531], ["M9", 153.040, 75.531], ["M9", 153.040, 105.531], ["M9", 153.040, 135.531], ["M9", 153.040, 165.531], ["M9", 153.040, 195.531], ["M9", 153.040, 225.531], ["M9", 153.040, 255.531], ["M9", 153.040, 285.531], ["M9", 153.040, 315.531], ["M9", 153.040, 345.531], ["M9", 153.040, 375.531], ["M9", 153.040, 405.531], ["M9", 183.040, 15.531], ["M9", 183.040, 45.531], ["M9", 183.040, 75.531], ["M9", 183.040, 105.531], ["M9", 183.040, 135.531], ["M9", 183.040, 165.531], ["M9", 183.040, 195.531], ["M9", 183.040, 225.531], ["M9", 183.040, 255.531], ["M9", 183.040, 285.531], ["M9", 183.040, 315.531], ["M9", 183.040, 345.531], ["M9", 183.040, 375.531], ["M9", 183.040, 405.531], ["M9", 213.040, 15.531], ["M9", 213.040, 45.531], ["M9", 213.040, 75.531], ["M9", 213.040, 105.531], ["M9", 213.040, 135.531], ["M9", 213.040, 165.531], ["M9", 213.040, 195.531], ["M9", 213.040, 225.531], ["M9", 213.040, 255.531], ["M9", 213.040, 285.531], ["M9", 213.040, 315.531], ["M9", 213.040, 345.531], ["M9", 213.040, 375.531], ["M9", 213.040, 405.531], ["M9", 243.040, 15.531], ["M9", 243.040, 45.531], ["M9", 243.040, 75.531], ["M9", 243.040, 105.531], ["M9", 243.040, 135.531], ["M9", 243.040, 165.531], ["M9", 243.040, 195.531], ["M9", 243.040, 225.531], ["M9", 243.040, 255.531], ["M9", 243.040, 285.531], ["M9", 243.040, 315.531], ["M9", 243.040, 345.531], ["M9", 243.040, 375.531], ["M9", 243.040, 405.531], ["M9", 273.040, 15.531], ["M9", 273.040, 45.531], ["M9", 273.040, 75.531], ["M9", 273.040, 105.531], ["M9", 273.040, 135.531], ["M9", 273.040, 165.531], ["M9", 273.040, 195.531], ["M9", 273.040, 225.531], ["M9", 273.040, 255.531], ["M9", 273.040, 285.531], ["M9", 273.040, 315.531], ["M9", 273.040, 345.531], ["M9", 273.040, 375.531], ["M9", 273.040, 405.531]]
