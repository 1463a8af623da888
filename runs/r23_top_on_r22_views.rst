r23: the top on the views of channel r22
========================================

The top went through the whole flow again at eight threads on the views of channel r22, which were written
on sign-off's extraction (minimum period 947.0 ps, against 953.8 ps in the views of r20). The routed repair
extracts the same way and goes on for up to four rounds. Floorplan and grid are those of r21.

Port registers (west, east, ring)
---------------------------------

r21's record put the FF hold misses from ``cpl0_header[39]`` and ``cpl3_header[39]`` down to a late clock at
the west skid buffers. Measured by the tree script's new query on r21, the registers behind the west ports
lay from -7.9 to +7.8 ps of the clock's mean, and the skid buffers' mid arrival (242 ps at FF) was within
1 ps of the reference register's. The miss came from two other places:

- the hold check takes the launch from the reference register's early arrival and the capture at its late
  one, and with 5% derates that is 29 ps at FF, which hold repair has to pad;
- the layout tool read +2.1 ps there on its own extraction, while sign-off read -2.6 ps. On sign-off's SPEF
  the tool read -2.5 ps, so the repair had not seen the miss.

The tree now holds every port register within 15 ps of its clock's mean by query and reports the spread.
No delay buffer was needed:

==========  ==========  ====================
Interface   Registers   Offset from the mean
==========  ==========  ====================
west        4,976       -4.6 to +11.9 ps
east        1,037       -5.0 to +5.1 ps
ring        87          -0.3 to +0.9 ps
==========  ==========  ====================

With the repair reading sign-off's extraction, flat hold at FF came out at +6.2 ps in both modes, and
sign-off's hold at +6.2 ps.

Clock alignment in shift
------------------------

The r21 flat miss in ``shift`` (-17.1 ps, ``u_ring_node.reply_rdata[9]`` to ``ring_out_data[9]`` in
channel 3) ends on the D pin of a scan flop. With ``scan_en`` high that flop takes SI, so the path shifts
no data in silicon; it is a functional path that the shift mode times because the cell's D check has no
condition. The chain's own crossings between the trees pass through lockup latches. The channel's shift
constraints now close every path between its two trees for a ``clk_ring`` from 20 ps before to 60 ps after
``clk_core``, so hold repair pads these D inputs too, and the top's tree must keep its channel pins inside
that window. In r23a the top's tree needed no delay on ``clk_ring`` (its means were 8 ps apart), and the
mean of each channel's ring registers lay from 10.9 ps before to 1.6 ps after that of its core registers at
SS, and from 16.9 to 9.5 ps before at FF, inside the window. Flat hold in ``shift`` passed at both corners.

Paths across the top
--------------------

- ``scan_out[12]`` in ``func``: with sign-off's extraction and the top's reference register, the flat read
  of r21 gave -3.4 ps instead of -51.7 ps, and the view of the new channel -6.3 ps, so the view and the flat
  read agreed within 3 ps. The routed repair, reading the same extraction, then buffered the route across
  the die, and in r23a the path is not among the five worst of the flat read. The functional budget of the
  scan ports stays as it was.
- The egress into the merge chain (-16.6 ps flat in r21): the flat read of r21 with sign-off's extraction
  and the top's reference no longer had it among its five worst paths (the fifth at +1.4 ps), so it came
  from correlation and not from a budget, and the channel's ``eg_*`` output budget stays at half the period.
  In r23a it is the flat read's worst path at +1.4 ps, and sign-off's only miss through the view (below).

Results
-------

=================================  ==============  ==============  ==============
Top                                r21             r23a (5 ps)     r23b (15 ps)
=================================  ==============  ==============  ==============
Global route, tracks over          539             429             429
Setup at global route              -76.9 ps        -87.6 ps        -87.6 ps
Routed, before repair              -38.9 ps        -163.9 ps       -163.9 ps
Routed repair, rounds 1 to 4       two rounds      -46.1, -15.9,   -87.7, -20.4,
                                                   -0.8, -1.1 ps   -23.7, -6.1 ps
Flow setup after routed repair     -38.2 ps        -1.1 ps         -6.1 ps
Flow hold after routed repair      +2.1 ps         +5.8 ps         +6.1 ps
Sign-off setup, SS                 +0.5 ps         -1.1 ps (1 end) not run
Sign-off view minimum period       1.8 ps over     met             met
Sign-off hold, FF                  -2.6 ps         +6.2 ps         not run
Cell area after routed repair      112,225 um2     112,323 um2
=================================  ==============  ==============  ==============

The sign-off rows of r23a are ``signoff run --only slack,electrical`` (``build/signoff/jamun_crd.slack``).
Its one miss is ``u_channel1/eg_valid`` into ``u_merge1.g_skid.u_skid.entry[347]`` at -1.1 ps through the
channel's view, where the flat read gives +1.4 ps on the same path. The top then got the channel's 15 ps
setup margin (r23b). Its first round reached further into the merge chain, but the later rounds stalled at
-6.1 ps in the request generator's translation (``u_translate.next_source[39]``), a register path on which
the layout tool reads within 1 ps of sign-off. The margin went back to 5 ps, and the top was built again:
the layout repeated r23a in every round, and its flat read gave the same figures. The whole sign-off run
below is on that layout.

Flat timing and own checks on r22 and r23a
------------------------------------------

=====  ======  ==============  ==============
Mode   Corner  Setup WNS       Hold WNS
=====  ======  ==============  ==============
func   SS      +1.4 ps         +12.7 ps
func   FF      +175.1 ps       +6.2 ps
shift  SS      +4,373 ps       +12.6 ps
shift  FF      +4,664 ps       +6.2 ps
=====  ======  ==============  ==============

1,762 drivers without parasitics, none with a load. The clock tree check passed (insertion 345.9 to
444.7 ps, skew 33.5 ps in each channel, 34.5 ps in the top, 54.4 ps across the block, check bank ``wclk``
+69.5 ps against +70 planned), hold cells 4.03% of cell area, SLVT 11.3%, starting utilization 63.4%.
Scan shift passed through all 4 chains of the channel and all 20 of the top, the four-state runs passed,
and the final netlists of both levels were proved equal to the RTL (``make check-equivalence-*``, exit 0).

Hand-off on r22 and r23a
------------------------

``make handoff`` wrote every view of both levels from the build folder, and ``make handoff-check`` read the
top from the hand-off files in OpenSTA and set it beside sign-off's ``--only slack,electrical`` run of r23a
(``SIGNOFF_TOP_DIR=build/signoff/jamun_crd.slack``). The channel's hand-off LEF and Liberty equal the views
that the top was built on.

=====  =====  ======  ==========  ==========  ==========
Mode   Check  Corner  Hand-off    Sign-off    Difference
=====  =====  ======  ==========  ==========  ==========
func   setup  SS      +2.9 ps     -1.1 ps     +4.0 ps
func   hold   FF      +5.8 ps     +6.2 ps     -0.4 ps
shift  setup  SS      +4,460 ps   +4,428 ps   +32.7 ps
shift  hold   FF      +5.8 ps     +6.2 ps     -0.4 ps
=====  =====  ======  ==========  ==========  ==========

The check failed on the shift mode's setup, which differs by more than its 10 ps tolerance on a path with
4.4 ns of slack: the hand-off reads the channel flat (``ring_out_data[22]`` from channel 3's ring node) and
sign-off through the channel's view. The functional setup differs by 4 ps for the same reason, on sign-off's
one miss. The timer also warned of 2 input ports without an input delay in ``func``, and left 13,203
drivers partly annotated on nets across a channel's edge, as in r21; neither was looked into further.

Whole sign-off run of r23a
--------------------------

``signoff run signoff/jamun_crd.toml --record -j 8`` at ``756592e`` took 77 minutes and ended in ``SIGNOFF
FAIL``: 26 checks passed, among them the constraint audit, DRC, LVS, routing, IR, gatesim, mutants and the
goals, which judged all three on measured values (67.23 GB/s, 14 cycles, 126,133 um2).

- ``slack`` stayed open on its pending row (-1.1 ps, above).
- ``crossings`` failed on an unlisted crossing from ``u_reset.channel_ring_rst_n[2]`` to ``scan_out[16]``.
  The stitch by location now ends chain 16 on that register, while the entry named bit 3, which ended a chain
  in r21. The entry now names the whole register, and ``--only crossings`` passed afterwards.
- ``levels`` failed because no run of the channel's own has judged the GDS of r22; only its routed checks ran.
  Without it the top counts no channel power: the power figure fell from 440.2 mW (r21) to 65.0 mW, the top's
  logic alone, and the drop (0.56% on VDD, 0.73% on VSS) leaves the channels' current out. The row stands in
  ``signoff/pending`` until the channel has a whole run.
