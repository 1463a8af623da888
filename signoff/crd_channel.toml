include = "signoff/crd_channel.limits.toml"
design = "designs/crd_channel.json"
# The constraint audit of the channel had not finished after sign-off's own time-outs.
patience = 3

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

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the clk_core tree to the clk_ring tree"

# CLOCK CROSSINGS
# The ring node is the only place where clk_core and clk_ring meet: a four-phase request and acknowledge,
# each through two flops, with the data held by the side that sends it.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ack_core", "u_ring_node.req_ring"]
reason = "four-phase request and acknowledge of the ring node, two flops on each side"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_ring_node.u_sync_core_reset.sync_q"]
reason = "the core reset reaches the ring side through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.reply_error", "u_ring_node.reply_rdata"]
to = ["u_ring_node.ring_out_data"]
reason = "the core side holds its reply until the ring side has seen the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["u_ring_node.hold_wdata"]
to = ["scan_out"]
reason = "a scan chain ends on the ring node's held data; scan_out is read only in shift, where one clock drives both trees"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.hold_addr", "u_ring_node.hold_wdata", "u_ring_node.hold_write"]
reason = "the ring side holds the access until the core side has seen the synchronized request"

[[crossing]]
scheme = "static"
from = ["channel_id"]
reason = "identity straps tied at the top, which never change"

# PORT BUDGETS
# The channel's budgets are its own, derived from the top's floorplan: every neighbour is a short hop across
# a gap or into a strip, so each side of a registered port gets half the period.
# The identity straps are tied at the top, so they get the delay of a tie cell and its wire, 100 ps.
[[timing.port]]
name = "channel_id*"
modes = ["func"]
input_ns = [0.0, 0.1]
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
