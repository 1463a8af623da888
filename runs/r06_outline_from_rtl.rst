r06: outline from the synthesized RTL
=====================================

The first synthesis of the RTL (with wrappers for the synchronizers, clock gates and SRAMs written only
for this run, since those files were not in the tree yet) gave far more area at the top than the plan's
estimate:

==============  ===============  ===============  ============
Level           Cells            Registers        Area (um2)
==============  ===============  ===============  ============
crd_channel     67,135           13,182           11,841
jamun_crd       77,002           20,429           13,270
plan, channel   62,000           about 12,000     about 10,000
plan, top       37,000                            about 6,500
==============  ===============  ===============  ============

At 63% flat utilization the core then needs 96,242 um2, so the outline grew from 222 x 333 um to
254.2 x 381.2 um. Of the top's registers, the request generator holds 8,160, the merge chain 3,815, the
east stations 2,069 and the read request registers 1,036, all in the east strip, against 4,572 in the
west stations. The east strip therefore went from 24 to 42 um and the west strip from 10 to 12 um, which
leaves each channel 200.2 x 87.5 um. The gaps are 6.21 um (23 rows) and the bands 6.35 um.

Both levels placed and legalized. Timing at placement, with ideal clocks, the slow corner, OCV and
uncertainty:

=================  ==============  ===============
                   crd_channel     jamun_crd
=================  ==============  ===============
Setup WNS          0.0 ps          -25.8 ps
Setup TNS          0.0 ps          -65.5 ps
Hold (ideal)       +16.2 ps        +24.2 ps
SLVT share         16.5%           3.7%
Placed density     83%             77%
=================  ==============  ===============

The top's misses are in the request generator (``quarantine_active`` to ``slot_generation``, and the
dispatch address adder), inside the -48 ps allowed at placement. The floorplan check passes everything but
density: the channel is at 83% against the plan's 75% ceiling and the top's strips at 77% against 50%,
because 63% flat no longer leaves the strips the room the plan gave them. This stays a listed miss of the
floorplan check until the outline or the RTL's size changes.

Not checked here: routing and congestion, hold at the fast corner, the clock tree, IR drop at the top.
