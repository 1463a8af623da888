r19: the top routed without faults
===================================

Four changes took the top from 3,370 router faults (r17) to none. Each was judged on the run that it came
from, at 8 threads; the channel views are those of the channel layout of each run (r18), so the rows are
not all on the same views.

Slot state out of the west strip
--------------------------------

The request generator now registers each report of an unsuccessful completion beside its slots (RTL change
after the freeze, see the README). At global placement 676 of the 704 cells of ``u_request_gen.u_slots`` lay
in the east strip, 17 in the west strip and 11 over the column (r16 had 630 of 672 slot registers in the
west strip). Global route then had 824 tracks over the adjusted capacity instead of 4,116, and the west
strip had none.

Power straps at the channels' edges
-----------------------------------

The router still left 1,352 faults at its first route and 1,809 after three repair rounds. 1,000 of them lay
at x = 11.82 to 11.95 um, at the west edge of the channels, and most of the rest at the north edge of
channel 0: spacing between the wires to the channels' edge pins and a VSS strap of the top's M5 grid that ran
0.13 um from them, and the channels' own obstruction. The top's M5 and M6 straps now stop at the channels'
row keep-out (pdngen allows no wider halo than the rows leave). With the same views and netlist, the first
detailed route had 40 faults and one repair round cleared them.

The tie cells' band
-------------------

On the views of the channel's next layout, global route had 2,348 tracks over, setup at global route read
-362.3 ps (from ``u_channel2/eg_valid`` into the merge chain's skid buffer), and the router left 531 faults
after three rounds, every one of them in the band south of channel 3. That band, 5.1 um high, holds the
1,053 tie cells of channel 3's open lanes under its pins, and the placer had also put about 450 cells of the
merge chain, the east stations and the in-flight table there. The bands north and south of the channel
column now get soft blockages like the gaps; repair still places the ties there.

=============================  ==============  ==============  ===============  ==============
Top                            r17             slot reports    straps cut       bands held
                                               registered      at channels      (committed)
=============================  ==============  ==============  ===============  ==============
Global route, tracks over      4,116           824             824              438
Setup at global route          -161.5 ps       -70.2 ps        -70.2 ps         -13.5 ps
Router faults, first route     2,342           1,352           40               0
Router faults left             3,370           1,809           0                0
Setup after routed repair      -59.3 ps        not run         -101.0 ps;       -38.9 ps
                                                               route stopped
Hold after routed repair       met             not run         not run          +8.6 ps
=============================  ==============  ==============  ===============  ==============

The "straps cut" column and the one before it used the views of the first channel layout of r18; its repair
on the routed layout was stopped during its route when the channel's views changed. The last column is the
committed flow on the channel's committed layout. Its sign-off run is in the README and
``runs/signoff_excerpts.rst``.

M8 and M9
---------

For the top's static drop (1.51% on VDD in r17) the M8 and M9 straps were first widened to 3.2 um, which
pdngen refused (``PDN-0107``: the kit allows 2.0 um at most). They are now 2.0 um wide every 10 um instead
of 1.6 um every 15 um, and the power sources of sign-off's ``ir`` were written again from the new straps
(``scripts/bump_sources.py``, 140 points a rail, 30 um apart).

Sign-off's ``ir`` on this layout read 2.52% on VDD and 3.16% on VSS, at channel 0's supply. The east strip,
where r17 read its worst 1.51%, now reads at most 0.6%. The channels are what changed: sign-off draws each
channel's power from the channel's recorded figures (94.4 mW, ``runs/signoff.csv``), which did not exist at
r17, so that run had the channels at 0 W. The plan sized the grid for 66 mW a channel. The top's grid over
the channels, or its bump pitch, has to be sized again for the recorded power; that was not done.
