Run r25: the top's routed repair by the layout tool's own command; the hand-off check reads full parasitics
===========================================================================================================

Why
---

The top of r24 missed setup at SS by 9.4 ps in its whole sign-off run (``u_channel1/eg_valid`` into
``u_merge1.g_skid.u_skid.entry[957]``), and the flow's routed repair did not converge there. Its summary
(``build/jamun_crd/eco_summary.rpt`` of r24, on sign-off's extractor after each round):

===== ============== ======================== ============
Round Nets rerouted  Setup after routing (ps) Hold (ps)
===== ============== ======================== ============
start                -207.70                  4.09
1     1,580          -78.32                   4.06
2     921            -15.67                   3.94
3     683            -18.33                   4.64
4     190            -26.53                   4.84
5     199            -24.83                   5.30
6     185            -10.22                   5.22
===== ============== ======================== ============

The repair's own table in the same log shows where the time went. In round 1 setup repair ended at
-21.1 ps by its own reading and the round came out at -78.3 ps once its nets were routed and extracted; in
round 2 it ended at -5.7 ps and came out at -15.7 ps. Each round repairs on the extraction of the last, and the
nets that it changes have no routed wires until the round ends, so it reads them short. Routing them then cost
10 to 57 ps a round, and the next round started from a new worst end.

The routed start was already 208 ps short because the setup repair at global route was taken back: the
layout tool reported that it had reached -52.7 ps there and undid it for the hold slack it cost (the line is
in ``tools/log_excerpts/r25_routed_repair.txt``). That leaves the whole miss to the routed repair. It is
recorded here and not changed in this run.

What was run
------------

The layout tool has a routed repair command of its own that repairs on its extraction, places and routes each round itself, extracts again, and takes back a round that lost. It was run
once in a scratch folder from r24's routed top (``build/jamun_crd/routed.odb``, built at ``4a43a53``), at seven
threads, with the port cells and nets held and the hold cells freed as in the flow's own rounds, 3 ps of setup
margin, 6 ps of hold margin, a 10% slew and load margin, four rounds plus its own extra rounds, and any gain
counted as a reason to route a round (``tools/routed_repair.tcl`` holds the call). The session then placed fillers, wrote the layout, and extracted and timed it with the flow's
extraction, which is sign-off's extractor.

The command's own readings, from its log (``tools/log_excerpts/r25_routed_repair.txt``; its extraction reads
7 to 9% more capacitance than sign-off's, ``tools/README.rst``):

===================== ============== ============== =========================
Step                  Setup (ps)     Hold (ps)      Pins at or over a limit
===================== ============== ============== =========================
routed start          -250.46        3.77           84
round 1 kept          -58.39         3.76           0
round 2 kept          -16.12         3.76           0
round 3 kept          +6.57          3.79           0
===================== ============== ============== =========================

Round 4 changed nothing, and the command ended short of its 6 ps hold margin.

On the flow's extraction after fill: **setup +15.21 ps, hold +4.17 ps**, no slew violation. The run took 629 s
and 8.6 GB, against 2,337 s for the six rounds of r24. Cell area 112,405 um2 against 112,330 um2 in r24's
final report.

The hook
--------

The command went into the flow as a hook (``tools/routed_repair.tcl``), which the top's configuration names in
``routed_repair_hook``; the channel keeps the flow's own rounds, which met in round 1 on r24 and are signed off.
After the repair the router counts its violations with a check-only route into ``eco_drc.rpt``. The top's
margins are those of the trial: ``eco_setup_margin`` 3 ps and ``eco_hold_margin`` 6 ps.

The same commit made ``with_objects_held`` in ``flow/setup.tcl`` the one proc that holds the port objects
around a repair, for ``repair_timing_keeping_ports`` and the rounds' port-net hold alike, and let it release
them when the repair fails; the skew step reads a register's worst output slack through one proc.

Both levels' eco stages were then run again with the committed scripts, in a scratch folder from r24's
routed databases, at eight threads (``bc58c06``):

- channel: ``final.def`` and ``final.v`` the same as r24's byte for byte (round 1: setup +0.23 ps, hold
  +11.33 ps on the flow's extraction, as before);
- top: ``final.def`` the same byte for byte as the seven-thread trial; ``eco_summary.rpt``::

      router_violations 0
      after the routed repair: setup 15.21 ps, hold 4.17 ps, slew violations 0

  in 683 s and 8.5 GB.

``signoff/pending`` was emptied in ``840ce27``: its one row, the top's setup, would otherwise fail its check
with nothing failing under it. The top's sign-off on the release run judges it (``runs/r25_release.rst``).

The hand-off check
------------------

``make handoff-check`` had failed on r22, r23a and r24 on shift setup at SS, and read functional setup about
8 ps better than sign-off. ``flow/handoff_check.tcl`` read both levels' parasitics with ``read_spef -reduce``.
Read in full, in the same sessions on r24's hand-off (``build/handoff``):

=================== ===================== ================ =============
Check               Hand-off, reduced     Hand-off, full   Sign-off
=================== ===================== ================ =============
func setup at SS    -1.58 ps              -7.88 ps         -9.4 ps
shift setup at SS   4,375.67 ps           4,365.69 ps      4,363.7 ps
=================== ===================== ================ =============

Reduction read the wires across the top short. The check now reads them in full (``93c4abe``), in 9.5 GB a
session instead of 6.5 and about 7 minutes at one thread. The functional gap left (1.5 ps) is inside the
tolerance; the hand-off reads the channel flat and sign-off through its view.

Seen and not changed
--------------------

- The top's repair at global route is taken back for the hold it costs (above), so the routed layout starts
  208 ps short. The routed repair now closes that, but a repair at global route that held would leave it
  less to do.
- The routed repair ended 2.2 ps short of its own 6 ps hold margin (3.79 ps by its extraction). On the flow's extraction hold is +4.17 ps.
