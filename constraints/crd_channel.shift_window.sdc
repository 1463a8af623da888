# UNITS ps and fF, as in the ASAP7 Liberty

# SHIFT WINDOW, READ BY THE LAYOUT FLOW ONLY
# The layout flow reads this file after crd_channel.shift.sdc, in the shift mode. Sign-off reads the shift
# constraints alone, with the scan clock on both pins in phase, and takes a source latency on a clock only,
# never on a port; a second clock for the ring pin would have no limit of its own in the specification.
#
# The top drives the two pins from trees of their own, and its clk_ring reached the channels' ring registers
# from 4 ps before to 47 ps after their core registers (r21, flat timing). The layout flow therefore closes
# every path between the two trees for a clk_ring that arrives from 20 ps before to 60 ps after clk_core,
# and the top's flat timing check judges the paths with the trees as built.
set_clock_latency -source -early -20 [get_ports clk_ring]
set_clock_latency -source -late 60 [get_ports clk_ring]
