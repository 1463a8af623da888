Run r29: host 3's read stream held at a safe phase against host 1's
=====================================================================

What was wrong
--------------

With every host answering in request order at one latency the block moved 67.23 GB/s. With host 3 five or
seven cycles late it moved 59.75 GB/s, and with host 1 about ten cycles late 63.61 GB/s (run r28). Stations 1
and 3 both send north on lane 1, and their bursts for channel 0 meet at channel 1's ``up_out1``. The station's
one skid buffer then holds back its beats for the other directions, and each such cycle is lost for good.

To find where the meeting costs rate, a scratch bench made the three hold-backs run-time values (host 0 at 0)
and swept each over 0 to 15 cycles on ``rate_equal`` in request order, 4,096 runs. Only relative arrival
times matter, so this covers every set of constant host latencies modulo the 16-cycle round of the channels:

=====================================  ======  =====================
Host 3's hold-back less host 1's       Runs    Runs below 67.0 GB/s
=====================================  ======  =====================
0 to 12 cycles                         3,328   0
13                                     256     97
14                                     256     90
15                                     256     114
=====================================  ======  =====================

Every failing run gave 59.66 to 64.07 GB/s. No value of host 2's hold-back failed alone. With the fixed hold-backs of ``4h`` the difference is 8, so host 3
five cycles late (13) or host 1 ten cycles late (14) fell into the range.

The change
----------

``crd_rg_align`` in the request generator (``fffe814``):

- stations 1 and 3 report the channel and position of every data beat that they take, one cycle after the
  port;
- the phase of a beat is its cycle modulo 16, less 4 per channel and 1 per position;
- every 512 cycles, when the last phases put host 3 outside 2 to 10 cycles after host 1, host 3 is moved
  later by the difference to 6 cycles: station 3 refuses beats at its port for that many cycles, and host
  3's hold-back (now a run-time input of ``crd_rg_host_queue``, compared with each entry's age) grows by the
  same amount modulo 16.

A host that answers from a backlog keeps its phase whatever its reads do, which is why the port pause is
needed. A hold-back change alone (scratch variants with host 3 fixed at other values) moved only the start of
the stream. The port pause acts before the skid buffer, so beats already taken are never held and the
latency bound is untouched (``latency`` 14 cycles). The change is in the top alone: the channel synthesized
to the same netlist byte for byte.

Results on the RTL
------------------

``make bench`` sources, before (``acdc6e0``) and after (``fffe814``), in GB/s:

==========================  ========  ========
Run                         Before    After
==========================  ========  ========
``rate_skew5``              59.75     67.23
``rate_skew7``              59.75     67.23
``rate_late1``              63.61     67.23
``rate_late1 +reorder``     67.23     67.23
``rate_jitter``             67.23     67.23
``rate_jitter +reorder``    63.13     62.25
``rate_equal +shuffle``     50.68     50.83
``rate_split +shuffle``     55.35     55.29
``workload``                67.23     67.23
``latency`` (cycles)        14        14
==========================  ========  ========

The other twelve runs pass. A scratch set of 275 in-order latency sets of 192 chunks each (every host's
latency fixed or drawn over a range of 1 to 6 cycles; 150 to 165 cycles, and 30 to 460 in 40 of them) failed
in 27 cases before, all near 59.75 GB/s, and in none after.

The three out-of-order runs still fail. There the phases change from beat to beat, the unit moves host 3 in
about a third of its intervals, and the figures stay within a cycle in a hundred of the old ones.

What else was tried on the RTL
------------------------------

Scratch builds, none kept:

- Reads paced at one chunk every 4 cycles: the out-of-order runs gave 67.23, but only because no host ever
  had two completions due, so ``+shuffle`` failed its own check that the host sent out of order; the
  workload fell to 66.87. This removes the reordering rather than holding the rate with it.
- A window of reads per host that grows by a beat for every idle cycle at its west port (8 or 16 beats to
  start): ``rate_equal +shuffle`` 55.5 to 56.5, ``rate_split +shuffle`` 60.0 to 61.7, and the workload fell to
  59.7 to 65.8.
- Fixed hold-backs of 0, 4, 8 and 10 cycles: host 3 may then be 6 cycles early or late, and ``rate_skew7``
  still gave 59.75.
- A move only after two measurements agree: 19 of the 275 latency sets then failed, since the unit settled
  after the steady window had begun.

The top's layout
----------------

Only the top's netlist changed, so only the top was laid out again, in the build folder of r28. The first
three tries failed in the placement step after scan stitching (``place_detail``), whose incremental
placement settles the chains' lockups and port buffers:

.. list-table::
   :header-rows: 1

   * - Try
     - Incremental pass
     - What came out
   * - r29a (``fffe814``)
     - timing-driven, as in r28
     - It began at an overflow of 0.32, above the placer's first repair pass (0.3), which rebuffers while it
       places. TNS grew from -0.65 to -2.0 us over eight timing rounds, HPWL from 0.70 to 1.31 million um,
       and 887 cells of the merge chain, mostly skid registers, moved into the west strip. Repair then found
       2,749 slew misses (r28: 112), and the global route after the tree failed with GRT-0116, overflow
       256,499. Stopped.
   * - r29b (``c5a1a98``)
     - wirelength-driven
     - The merge chain stayed east (HPWL 0.75 million um) and the top routed with 0 faults, but the routed
       repair ended at -25.8 ps setup, TNS -9.9 ns, against r28's 105 endpoints at its start. Not used.
   * - r29c (``a0a4932``)
     - none
     - Global route -44.1 ps after repair, overflow 4,067, as in r28, but the router met a crowd of port
       buffers on the east edge (x 280 to 290 um, y 140 to 175 um) and left 56, 51 and 203 faults after the
       first route and two rounds of rerouting. Stopped.
   * - r29 (``6ce36a3``)
     - timing-driven, the placer's repair passes held off (``-keep_resize_below_overflow 0``)
     - HPWL 0.75 million um; after the tree setup 0.00 and hold -19.8 ps; global route overflow 291 (r28:
       4,038), -32.3 ps and TNS -0.23 ns after repair (r28: -0.6 ps).

Each try was judged at placement or global route first; scratch runs from the same stitched database tested
r29c and r29 before the build folder's run. The channel keeps its own pass (``-incremental -timing_driven``).

At ``6ce36a3`` the top routed with no fault in the first route. The layout tool's routed repair ended at
setup +11.83 ps and hold +4.86 ps, with no slew miss (r28: +12.49 and +3.55 ps); the tree stage placed every
port register within 7 ps of its clock's mean (r28: one west register 25.2 ps late).

The own checks of ``make signoff`` ran on the routed levels (``make -k signoff-own check-scan-channel
check-scan-top check-four-state check-equivalence-channel check-equivalence-top``), beside the top's sign-off,
and all passed:

======================================  ==========================  ==========================
Check                                   r28                         r29
======================================  ==========================  ==========================
flat func setup SS / hold FF            +1.21 / +3.54 ps            +1.22 / +4.03 ps
flat shift hold FF                      +2.96 ps                    +4.27 ps
skew: top / each channel / block        28.9 / 35.5 / 55.3 ps       33.5 / 35.5 / 51.4 ps
hold cells, top / block                 2.37% / 3.76%               3.14% / 3.89%
SLVT share, block                       10.9%                       10.8%
starting utilization                    63.4%                       63.5%
scan shift, four-state                  pass                        pass
equivalence of both final netlists      EQUIVALENT                  EQUIVALENT
======================================  ==========================  ==========================

The channel
-----------

The channel's RTL, netlist and flow commands are those of r28. To show it, the channel was built again from
an empty build folder at ``a0a4932``: its placed and final DEF, LEF and three timing views equal r28's byte for
byte, and its GDS and SPEF differ only in their dates (the GDS compared with its date records blanked). The
build folder's placement stamp was then taken over for ``6ce36a3``, where the channel's placement command is
the same. Sign-off's function group ran again on the channel, since its bench contains the top::

    signoff run signoff/crd_channel.toml --only lock,design,bench,gatesim,coverage,mutants
    PASS  lock, design, bench (16 items), coverage, gatesim (24 items), mutants (2 items)
    note: survivor 1, 13, 20 (the same as in r28)

The channel's whole sign-off then ran again (``make signoff-channel SIGNOFF_FLAGS=--record SIGNOFF_RUN_CORES=8``,
16:08 to 17:29 UTC): ``SIGNOFF PASS crd_channel: 27 passed``, and ``--record`` left ``runs/signoff.csv`` unchanged.

Sign-off
--------

``make signoff-top SIGNOFF_FLAGS=--record SIGNOFF_TOP_CORES=12`` on the top built at ``6ce36a3``, 14:04 to 15:31
UTC (excerpts in ``runs/signoff_excerpts.rst``)::

    PASS  slack        36 of 36 items passed, 1107 s
    PASS  mutants      2 of 2 items passed, 3197 s
          note: survivor 18 (all): rtl/crd_rg_host_queue.sv:39: 'write_pointer == 3'(e)' stuck at 1 ...
          note: survivor 22 (all): rtl/crd_rg_align.sv:33: bit 0 of a constant inverted in 'round_clock + 4'd1' ...
    PASS  routing      5 of 5 items passed, 5205 s
    FAIL  levels       0 of 1 items passed, 0 s
          fail crd_channel: build/signoff/crd_channel/report.json says PASS, but changed since:
          rtl/crd_request_gen.sv, rtl/crd_rg_host_queue.sv, rtl/crd_west_station.sv, rtl/jamun_crd.sv
    SIGNOFF FAIL jamun_crd (not signed off): 28 passed; failed: levels

====================================  ======================  ======================
Figure                                r28                     r29
====================================  ======================  ======================
setup, SS / hold, FF                  +12.2 / +5.1 ps         +12.0 / +4.2 ps
drop VDD / VSS                        0.61 / 0.87%            0.61 / 0.86%
power, block                          442.2 mW                442.1 mW
top cells / cell area                 101,407 / 14,672 um2    101,949 / 14,800 um2
mutants, all / control                27 of 30 / 19 of 20     26 of 30 / 19 of 20
====================================  ======================  ======================

Every check of the top itself passed. ``levels`` failed because the channel's report was r28's, whose inputs
include the top's RTL through the channel's bench (``designs/crd_channel.json``), and r29 changed four of those
files. The function group that ran on the channel at ``fffe814`` passed, but only a whole run writes the
report that ``levels`` reads. ``signoff/pending`` lists ``jamun_crd:levels``. The channel's whole sign-off was
started at 15:34 UTC with ``--record`` at 12 cores; the kernel stopped it for want of memory at 15:49, while the
hand-off's shift power estimate ran beside it, and it was started again at 16:08 at 8 cores, alone. It passed (above).
The top's whole sign-off has to run again after it, which did not fit this session.

Two mutants of the new logic survived. ``crd_rg_host_queue.sv:39`` (every push clearing every age in host 1's
queue) now fails the bench's new hold-back check (``56aaf70``); the sign-off ran before it. ``crd_rg_align.sv:33``
(the round count stuck at 0) moves host 3 as the design does while hosts 1 and 3 stream, and has no test
(``tb/README.rst``).

Not run
-------

- One ``make -j2 signoff`` over both levels: the top's layout, its sign-off and the own checks ran as the
  separate make targets above, on one build folder, and the channel's whole sign-off was not run again.
- A release run (the last is r26).
- The sweeps, the swap and mirror cases and the rejected designs ran on scratch copies of the RTL and the
  bench (run-time hold-backs, case folders outside ``tests/cases``), which are not kept.
- The unit's behaviour near and above the latency budget (findings 34 and 35) and after a quarantine with no
  beats (finding 36) is not tested.
- ``make handoff-shift-power`` on r29: stopped unfinished, to leave memory to the channel's sign-off.

Hand-off
--------

``make handoff`` built every view on r29. ``make handoff-check`` first stopped for want of the top's sign-off
report, and once the report was written compared the hand-off with it::

    mode   check  corner  hand-off  sign-off difference      flat  (ps)
    func   setup  SS          13.5      12.0       +1.5       2.8
    func   hold   SS          22.1      22.1       +0.0      22.1  (not judged)
    func   setup  FF         164.0     164.8       -0.8     164.0  (not judged)
    func   hold   FF           5.2       4.5       +0.7       5.2
    shift  setup  SS        4552.8    4552.8       -0.0    4541.2
    shift  hold   SS          22.6      22.6       -0.0      22.6  (not judged)
    shift  setup  FF        4696.8    4696.8       +0.0    4696.8  (not judged)
    shift  hold   FF           4.9       4.2       +0.7       4.9
