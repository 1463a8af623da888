r11: outline regrown for the crossbar hold queues
=================================================

The hold queues took the channel from 11,837 to 16,562 um2 in synthesis. On the r06 outline (254.2 x 381.2 um) the channel's global placement stopped at once::

    [INFO GPL-0019] Utilization:                   121.480 %
    [ERROR GPL-0301] Utilization 121.480 % exceeds 100% in region top-level.

We derived the outline again from the synthesized areas at 63% flat utilization: 4 x 16,562 + 13,192 = 79,441 um2 of content, 126,097 um2 of core, so W = 290.0 um and H = 435.0 um (``flow/outline.tcl``). Strips, gaps and bands keep their widths. Both levels then placed from a clean build folder in 3 minutes 26 seconds, and ``make check-floorplan`` passed every item with 63.4% flat.

================  ==============  ===============  ============
Placed, SS        crd_channel     jamun_crd        target
================  ==============  ===============  ============
Setup WNS         -46.6 ps        -11.6 ps         -48 ps
Setup TNS         -46.6 ps        -12.2 ps
Hold (ideal)      +18.4 ps        not read
Design area       20,681 um2      114,985 um2
Utilization       88%             92%
SLVT share        9.8%            not read
================  ==============  ===============  ============

The channel's worst path is within the 5% allowed at placement, with 1.4 ps to spare. The channel's static drop was not estimated again on this outline; r07's 0.57% came from the smaller channel.
