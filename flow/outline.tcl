# DIE
# The outline is W x 1.5W, and its core holds all cells and SRAMs of both levels at 63% flat utilization.
# At RTL freeze synthesis gives 4 x 16,558.3 um2 per channel (with the crossbar hold queues) plus 13,218.5 um2
# at the top, 79,451.7 um2, so the core needs 126,114 um2 and W comes to 289.96 um. The height is a whole number of rows
# (0.27 um) and the width a whole number of sites (0.054 um).
set die_width 289.980
set die_height 434.970

# STRIPS, BANDS AND GAPS
# The strips are sized from the top's own registers: the request generator, the merge chain and the east
# stations (about three quarters of the top's area, with its four SRAMs) sit in the east strip, the four
# west stations in the west one. Both then run at about the channels' density.
set west_strip 12.000                 ;# four west stations beside their channels
set east_strip 42.000                 ;# egress chain, request generator and its SRAMs, east stations
set gap 6.210                         ;# between channels, for the straight lane hops: 23 rows

# CHANNEL
# The four channels fill the column between the strips, with what is left of the height split between the
# north and south bands. Width is a whole number of sites and height an even number of rows.
set channel_width [format %.3f [expr {floor(($die_width - $west_strip - $east_strip) / 0.054) * 0.054}]]
set channel_height [format %.3f [expr {floor(($die_height - 2 * 5.4 - 3 * $gap) / 4 / 0.54) * 0.54}]]
set band [format %.3f [expr {($die_height - 4 * $channel_height - 3 * $gap) / 2}]]
