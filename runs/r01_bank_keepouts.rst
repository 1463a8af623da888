r01: bank keep-outs and the row ends
====================================

The first channel floorplan drew the keep-out on the pin side of each accumulator bank as a hard
placement blockage and let the taps cut the rows with a 1 um margin. The rows then ran 1 um short of
each bank, so their end caps were placed inside the 4 um blockage, and the legality check after detailed
placement failed on 132 fixed end caps under a placement blockage. The run ran on the flow-development
netlist, which has the channel's ports and its nine register files but logic written only to exercise the
flow.

We dropped the blockages and let the row cut itself be the keep-out. The taps now cut the rows by the pin
keep-out (3 um) to the east and west of every bank and by 1 um to the north and south. The gap between two
banks (4 um) is narrower than two keep-outs, so it carries no row at all and no short row piece is left
without a tap. The router's lines are in ``tools/log_excerpts/r01_legality.txt``.

=====================  ======================  ======================
Channel                Before                  After (r02)
=====================  ======================  ======================
Legality check         132 end caps misplaced  clean
Setup WNS / TNS        not reached             0 / 0 ps
Utilization            85.5%                   84%
=====================  ======================  ======================

The utilization is that of the flow-development netlist, which has about 14,200 flops against the
planned 12,000, and says nothing about the real channel.
