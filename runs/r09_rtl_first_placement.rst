r09: first placement of the RTL
===============================

Both levels were built from a clean build folder with ``make place-top views-channel`` on the RTL as
listed in ``rtl/files.f``, at full size and with eight threads, in 3 minutes of wall time (the steps' own times are in each level's ``logs/times.txt``). The
outline of r06 stands: the final synthesis moved the flat area by less than 0.2%.

==============  =======  =========  ==========  ============  ========
Level           Cells    Registers  Area (um2)  Scan chains   Lockups
==============  =======  =========  ==========  ============  ========
crd_channel     66,800   13,184     11,837      4 x 3,296     1
jamun_crd       76,527   20,422     13,192      4 x 5,106     1
==============  =======  =========  ==========  ============  ========

Timing at placement, slow corner, ideal clocks, with scan flops, clock gates, OCV and uncertainty:

=================  ==============  ===============  ============
                   crd_channel     jamun_crd        target
=================  ==============  ===============  ============
Setup WNS          0.0 ps          -34.5 ps         -48 ps
Setup TNS          0.0 ps          -34.5 ps
Hold (ideal)       +18.5 ps        +25.8 ps
SLVT share         15.8%           3.4%             32%
=================  ==============  ===============  ============

The top's one failing endpoint is ``u_request_gen.u_slots.slot_generation``, from a host queue's count,
inside the request generator. The floorplan check passes every item but the top's density: its strips
hold 50.4% of their area in synthesized cells and SRAMs against the plan's 40% (45% allowed), and 76% once
placed with scan, repair and taps. The channel is at 68.8% (83% placed). ``make ir-estimate`` (default activity,
fed over every top-layer strap, so an estimate) reads 0.57% on VDD and 0.56% on VSS in the channel, over
its 0.5% share, and 0.66% and 0.61% at the top without the channels' current.

Sign-off's early run on these DEFs uses the configurations in ``signoff/``, which do not yet state the
channel's own port budgets (input and output 0.48 ns on clk_core, 2.0 ns on the ring ports, 5.0 ns in
shift, driver BUFx4_ASAP7_75t_R, 4 fF) or the top's scan port budget in the functional mode (0.095 ns)
and a driver for its clock and reset pins; r04 showed those entries are needed.

Not run: clock tree, routing, hold at the fast corner, the top's drop with the channels' current.
