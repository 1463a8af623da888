r14: top placement, the gaps between channels
=============================================

With the channels bit-sliced (r13) and the scan order fixed, the top was placed on channel views from the
placed channel, and globally routed as a probe. Three placements of the same netlist were compared.

The first kept r11's settings (placement density 0.55, rows in the gaps). The placer filled the gaps with
20,946 cells (2,756 um2): repair buffers and request generator logic. Their wires ran sideways from the
channels' east pins over the channels, where the top has no horizontal track below M8, and 13% of the die
was over capacity::

    M2   864408   367667   42.53%   3 /  0 / 11373
    M4   846139   446571   52.78%   5 /  0 / 12342
    M6   511077   205993   40.31%   4 /  0 / 10203
    [INFO GRT-9011] Tightest area (244.0, 28.5) (246.2, 30.8) um: 275% of what detailed routing can fill

Taking the rows out of the gaps cleared the overflow but left the few nets that cross the die without
repeaters. The request reset then took 225 to 350 ps a stage, and 404 slot-state registers of the request
generator missed by up to 94 ps (worst path -229 ps). The strips hold about 70% of their area in cells and
SRAMs, so a density target of 0.55 had also spread the request generator over both strips.

The gaps now keep their rows under soft blockages: the global placer leaves them empty, and repair may put
repeaters there. The placement density is 0.80, near the strips' own fill.

========================  ==============  ==============  ==============
Top, placed               rows in gaps    no rows         soft blockage
========================  ==============  ==============  ==============
Placement density         0.55            0.80            0.80
Setup WNS                 -91.2 ps        -228.8 ps       -38.4 ps
Setup TNS                 -23,142 ps      -12,570 ps      -48.9 ps
Global route wire         1,661 mm        1,310 mm        1,336 mm
Overflowing gcell edges   33,918          0               0
========================  ==============  ==============  ==============

The worst paths left are inside the request generator (slot generation and window checks). The channel
views were those of the placed channel; the routed channel's views replace them in the full flow.
