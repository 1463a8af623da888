r21: the top on the views of channel r20
========================================

The top went through the whole flow again at 8 threads on the views of channel layout r20, with the port
slew limit, the port cells held through repair and the routed repair in two rounds (see r20). Its floorplan
and grid are those of r19.

Channel views
-------------

The channel's egress outputs now show the top at most 237 ps of transition at their smallest load, where
r19's view showed up to 593 ps. The view's supply pins are written in 5 um pieces (see below). Sign-off's
``electrical`` at the top, which had failed on 460 pins in r19, passed all its items.

Supply pins in pieces
---------------------

In r19 sign-off's drop analysis read 2.52% on VDD and 3.16% on VSS, each time at the centre of channel 0.
The analysis draws a block's current at the centre of each of its supply pin shapes, and each of the
channel's pins was a whole M6 strap, 235 um long. All of a channel's 135 mA thus entered the top's grid on
the channel's centre line: the M9 straps at x = 128 um carried 20 to 26 mA at each bump, five times the mean.
Moving the bumps closer did not help (20 um instead of 30 um: 2.97% on VDD, 2.11% on VSS).

The channel's layout view now writes each strap in pieces of 5 um, cut midway between the top's M7 straps.
The union of the pieces is the same metal. The top's power grid, built again on the new view, has the same
325,463 vias, compared one by one. Sign-off's drop script for r19, run again by hand with the pieces added
to the channel's pin shapes, read 0.61% on VDD and 0.88% on VSS.

=========================  ==========  ==========
r19 layout, drop           VDD         VSS
=========================  ==========  ==========
as signed off              2.52%       3.16%
bumps every 20 um          2.97%       2.11%
pins in 5 um pieces        0.61%       0.88%
=========================  ==========  ==========

Results
-------

=================================  ==============  ==============
Top                                r19             r21
=================================  ==============  ==============
Global route, tracks over          438             539
Setup at global route              -13.5 ps        -76.9 ps
Router faults left                 0               0
Flow setup after routed repair     -38.9 ps        -38.2 ps
Flow hold after routed repair      +8.6 ps         +2.1 ps
Sign-off setup, SS                 -19.9 ps        +0.5 ps
Sign-off view minimum period       26.3 ps over    1.8 ps over
Sign-off hold, FF                  met             -2.6 ps (3 ends)
Sign-off slew pins over            460             0
Cell area after routed repair      112,751 um2     112,225 um2
=================================  ==============  ==============

The sign-off rows are ``signoff run --only slack,electrical`` on r21; the whole run that followed read the
same figures. The view's minimum period, 953.8 ps,
comes from the channel's own worst register path as the layout tool reads it when it writes the view
(-1.8 ps at ``u_accumulator.g_lane[8].u_add.sum[27]``), while the channel's sign-off reads +5.9 ps on its
layout. The three hold misses start at ``cpl0_header[39]`` and ``cpl3_header[39]`` and end in the west
stations' skid buffers, whose clock arrives about 40 ps after the mean arrival that the port budgets count
from; the flow's routed repair read +2.1 ps there.

Own checks on r20 and r21 (``make signoff-own``):

- flat timing fails: setup -51.7 ps at SS in the functional mode, from channel 3's scan chain to
  ``scan_out[12]`` (sign-off reads +16.9 ps on the same port through the channel's view), and -16.6 ps from
  ``u_channel1/u_egress.eg_valid`` into the merge chain; hold -2.2 ps at FF (the same completion header
  ports) and -17.1 ps in the shift mode inside channel 3's ring node, where the top's ``clk_ring`` reaches the
  channel about 45 ps after its ``clk_core`` while the channel's constraints take both at one arrival; 1,592
  drivers had no parasitics
- clock tree passes: insertion 375 to 459 ps, skew 31.3 ps in each channel, 20.8 ps in the top, 39.2 ps
  across the block, the check bank's ``wclk`` at +67.9 ps (plan +70)
- hold cells 3.93% of cell area (channel 4.13%, top 2.99%); SLVT 9.7% of cells (channel 10.2%, top 7.7%)

Whole sign-off run
------------------

``signoff run signoff/jamun_crd.toml --record -j 8`` on r21 took about 100 minutes; the machine had up to 34 GB in use during it.
26 checks passed, among them the constraint audit (sdc, exceptions, constrained, clocks), DRC, LVS, routing,
mutants and ``ir`` (0.61% on VDD, 0.87% on VSS, at the request generator's SRAMs in the north-east corner).
``slack`` stayed open on its pending row. ``ir`` and ``levels`` failed only because their pending rows had
nothing left to hold; the run had read the list before they were taken out. The top's figures are in
``runs/signoff.csv`` (440.2 mW in all).
