r07: power grids and static drop
===============================

The channel's share of static drop is 0.5%. We estimated it at placement with the grid fed over its M6
supply pins and the default switching activity (132 mW for the channel, 17 mW of it in the register
files), so the figures are estimates and not sign-off's, which uses the testbench workload. With the kit's
usual block grid (M5 at 2.16 um, M6 at 4.32 um) the worst drop on VDD was 0.95%. Trying the straps on the
same placement showed the M5 pitch to matter most, since the current runs along the thin M1 and M2 rails
to the next M5 strap:

==========================  ====================  ====================
M5 / M6 pitch (um)          VDD drop, r06 cells   VDD drop, r07 cells
==========================  ====================  ====================
2.16 / 4.32                 0.95%
2.16 / 2.16                 0.84%
1.08 / 4.32                 0.55%
1.08 / 2.16                 0.49%                 0.68%
1.08 / 2.16, M6 twice wide                        0.67%
0.72 / 2.16                                       0.54%
==========================  ====================  ====================

We took M5 at 1.08 um and M6 at 2.16 um. After a fresh placement with that grid (r07) the trial grid read
0.68% on VDD and 0.48% on VSS, and ``make ir-estimate`` on the flow's own grid reads 0.60% and 0.53%. Only
two cells of 90,000 were above 0.5% in the trial, both in the row 7 um west of the first bank, where the
rails end at the bank's keep-out. That corner is open, and a denser M5 only moved it to 0.54%. The grid takes about a third of the M5 and M6 tracks, which routing has not tested
yet.

=================  ==============  ===============
Channel            Before (r06)    After (r07)
=================  ==============  ===============
Worst drop, VDD    0.95%           0.60%
Worst drop, VSS    not run         0.53%
Setup WNS          0.0 ps          -19.1 ps
Setup TNS          0.0 ps          -37.3 ps
=================  ==============  ===============

The top has 1.5%. Fed over all its M9 straps, which is kinder than the bumps, the kit's usual pitches
(M5 2.16, M6 4.32, M7 10 and M8/M9 30 um per rail pair) read 4.9% on VDD, the worst in the east strip and
in the north band. Each level alone helped little, so every level went to about twice its density (r08):

======================================  ==========  ==========
Top grid                                VDD drop    VSS drop
======================================  ==========  ==========
kit pitches                             4.94%       2.81%
M5/M6 at 1.08/2.16 um                   3.89%       2.22%
M7 at 5 um                              2.97%       1.94%
M8/M9 at 15 um                          2.14%       1.82%
all four                                0.70%       0.71%
flow after a fresh placement (r08)      0.78%       0.67%
======================================  ==========  ==========

This top figure leaves out the channels' own current, since the channel's timing view carries no power,
and feeds every M9 strap rather than the bumps, so it is optimistic. The drop through the M7 straps into
the channels, and from bump points 30 um apart, is still to be measured (sign-off's ir check, with the
bump points as its sources). The top timing after the new grid met setup at placement (r08).
