r13: channel routability, scan order and bit-sliced pins
========================================================

The first global route of the r11 channel placement (290.0 x 435.0 um outline, channel 236 x 101 um,
82 to 88% placed) asked for 161% of the tracks on M2 to M6. The horizontal layers carried most of it::

    Layer  Resource   Demand    Usage
    M2      584669   1737452   297.17%
    M4      642308   1041524   162.15%
    M6      396893    917857   231.26%
    Total  2954921   4762299   161.17%
    [INFO GRT-0018] Total wirelength: 3065243 um

Growing the outline by 10, 20 and 30% in each direction (channel at 70, 57 and 47% utilization) left the
wire length almost unchanged (3.11, 3.02 and 2.94 mm) and M6 still over its tracks at 30%, so the die size
was not the cause. The sum of half-perimeters, taken stage by stage, showed where the wire came from:
740 mm after global placement and 2,172 mm after the scan chains were stitched, with 12,000 new nets
longer than 50 um across the channel.

Cause
-----

The stitch stage cuts each chain's band into serpentine rows 5 um high, but divided the flops' heights,
which are in database units, by 5 rather than by 5,000. Every flop became a row of its own, so each chain
was ordered by height alone and hopped across the channel's width at almost every flop.

A second, smaller part came from the pin plan. The four lanes left the north and south edges in four
groups side by side, so bit k of each lane met bit k of the others, and the bank that stores it, only after
crossing up to three quarters of the channel.

Fixes
-----

- The serpentine rows are counted in database units.
- The channel is cut into nine bit slices of 26 um. Each data bank sits in its own slice, with bit k of all
  four north lanes (and of the four south lanes at the same x) beside each other in the slice of the bank
  that holds bit k. The check bank, the lane headers, the ring and the control pins take the middle slice.

Results
-------

Same synthesized netlist, channel at the r11 outline, global route without layer adjustment:

=========================  ==============  ==============  ==============
                           r11             stitch fixed    both fixes
=========================  ==============  ==============  ==============
Placed utilization         88%             82%             82%
Setup WNS at placement     -46.6 ps        0.0 ps          0.0 ps
Global route wire length   3,065 mm        1,495 mm        1,109 mm
Highest layer usage        297% (M2)       76% (M4)        66% (M3)
Overflowing gcell edges    over 2 million  98              0
=========================  ==============  ==============  ==============

The outline of r11 stays, at 63% flat utilization. The top uses the same stitch stage, so its chains had
the same fault; its figures follow in the next records. Not run here: the clock tree, detailed routing and
the top's global route.
