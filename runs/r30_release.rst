Run r30: release 1.1, one ``make signoff`` from an empty build folder
=====================================================================

What was run
------------

A fresh clone of main at ``0fc10c0``, whose ``build`` is a link to an empty folder under ``/var/cache``, ran
on 2026-12-28, at eight layout threads::

    make -j2 signoff SIGNOFF_FLAGS=--release

from 04:16 to 08:50 UTC (16,466 s), and ended with exit 0. The release bars compared with the sign-off
record of r29 (``runs/signoff.csv`` as committed at ``6d9993c``).

- Synthesis and the channel's layout: the channel's GDS 33 minutes after the start. The top's layout was
  built beside the channel's sign-off, its GDS at 06:20.
- ``signoff run signoff/crd_channel.toml -j 4 --release``: from 04:50 to 06:50 UTC (120 minutes, beside the
  top's layout), ``SIGNOFF PASS crd_channel: 28 passed``.
- ``signoff run signoff/jamun_crd.toml -j 8 --release``: from 06:50 to 08:47 UTC, ``SIGNOFF PASS jamun_crd: 30 passed``.
- The own checks of ``make signoff`` then ran on the same layouts (below).

The layouts are r29's. ``final.def``, ``final.v`` and ``final.gds`` of both levels and the channel's views
are the same byte for byte as those of the r29 build folder. The GDS files now match too, since the merge
writes no dates (``ab2a4f8``). The parasitics differ only in the extraction's ``*DATE`` line.

Sign-off
--------

Channel::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 63 s
    PASS  size         2 of 2 items passed, 70 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  grid         7 of 7 items passed, 89 s
    PASS  structure    7 of 7 items passed, 91 s
    PASS  macros       7 of 7 items passed, 127 s
    PASS  lvs          7 of 7 items passed, 539 s
    PASS  equiv        6 of 6 items passed, 1184 s
    PASS  crossings    8 of 8 items passed, 1704 s
    PASS  bench        16 of 16 items passed, 1917 s
    PASS  parasitics   3 of 3 items passed, 2086 s
    PASS  electrical   13 of 13 items passed, 2086 s
    PASS  slack        36 of 36 items passed, 2090 s
    PASS  corners      11 of 11 items passed, 2090 s
    PASS  power        4 of 4 items passed, 2470 s
    PASS  rtl          7 of 7 items passed, 2535 s
    PASS  routing      5 of 5 items passed, 3035 s
    PASS  ir           2 of 2 items passed, 3123 s
    PASS  coverage     3 of 3 items passed, 3202 s
    PASS  gatesim      24 of 24 items passed, 4372 s
    PASS  drc          3 of 3 items passed, 4438 s
    PASS  mutants      2 of 2 items passed, 5070 s
    PASS  exceptions   3 of 3 items passed, 7204 s
    PASS  clocks       13 of 13 items passed, 7206 s
    PASS  constrained  19 of 19 items passed, 7206 s
    PASS  sdc          21 of 21 items passed, 7212 s
    N/A   levels       no macro is a hardened block with a gds a
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS crd_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Top::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 43 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 50 s
    PASS  design       14 of 14 items passed, 74 s
    PASS  placement    4 of 4 items passed, 78 s
    PASS  crossings    10 of 10 items passed, 185 s
    PASS  grid         7 of 7 items passed, 190 s
    PASS  bench        16 of 16 items passed, 385 s
    PASS  parasitics   3 of 3 items passed, 1091 s
    PASS  electrical   13 of 13 items passed, 1094 s
    PASS  slack        36 of 36 items passed, 1106 s
    PASS  corners      11 of 11 items passed, 1112 s
    PASS  coverage     3 of 3 items passed, 1140 s
    PASS  equiv        6 of 6 items passed, 1158 s
    PASS  gatesim      24 of 24 items passed, 1208 s
    PASS  macros       15 of 15 items passed, 1258 s
    PASS  rtl          7 of 7 items passed, 1433 s
    PASS  power        4 of 4 items passed, 1528 s
    PASS  ir           2 of 2 items passed, 2002 s
    PASS  lvs          7 of 7 items passed, 2138 s
    PASS  mutants      2 of 2 items passed, 5404 s
    PASS  drc          3 of 3 items passed, 5885 s
    PASS  exceptions   3 of 3 items passed, 6455 s
    PASS  clocks       13 of 13 items passed, 6456 s
    PASS  constrained  19 of 19 items passed, 6457 s
    PASS  sdc          21 of 21 items passed, 6461 s
    PASS  routing      5 of 5 items passed, 6982 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS jamun_crd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

- channel: setup +2.5 ps at SS, hold +11.3 ps at FF, drop 0.114% on VDD, 93.8 mW, 27 of 30 mutants
  caught (20 of 20 in control logic); every recorded figure equal to r29's to the record's six digits;
- top: setup +12.0 ps at SS, hold +4.2 ps at FF (shift), goals 67.23 GB/s, 14 cycles, 126,133 um2; drop
  0.86% at worst with the channels' current; 442.1 mW; every recorded figure equal to r29's to the record's six digits.
- The top's mutants: 27 of 30 caught (19 of 20 in control logic). A release counts the design's own bench
  alone, without the extra bench, so ``crd_rg_align.sv:33`` (the round count of the alignment unit stuck),
  which ``phase_sparse`` in the extra bench caught in r29, survived here. The main bench holds its twelve
  runs, none of which can see the change (``tb/README.rst``). The other survivors, 7, 26 and 91, are r29's.

Own checks
----------

=========================================== ======================================================================
Check                                       Result
=========================================== ======================================================================
flat timing, ``make signoff-flat-timing``   pass: func setup +1.22 ps at SS, hold +4.03 ps at FF; shift setup
                                            4,531.6 ps at SS, hold +4.27 ps at FF
clock tree, ``make signoff-clock-tree``     pass: insertion 354.9 to 451.1 ps at SS (limit 650); skew 35.5 ps in
                                            each channel, 33.5 ps in the top's own logic, 51.4 ps across the block;
                                            the check banks' ``wclk`` +68.9 ps against +70 planned
hold cells, ``make signoff-hold``           pass: 4.05% in the channel, 3.14% at the top, 3.89% in all (limit 6%)
SLVT share, ``make signoff-vt``             pass: 10.8% in the channel, 11.1% at the top, 10.8% in all (limit 32%)
utilization, ``make signoff-utilization``   63.5% from the synthesized areas (plan 63%)
clock slew, ``make signoff-clock-slew``     no clock-path slew limit in the constraints; left to the library
                                            limits
scan shift, ``check-scan-*``                pass: 4 chains of the channel and 20 of the top shifted through
four-state, ``check-four-state``            pass: ``+test=latency`` (14 cycles), ``+test=resets``,
                                            ``+test=errors``
equivalence, ``check-equivalence-*``        both final netlists EQUIVALENT to the RTL, scan held off
=========================================== ======================================================================

Other work of r30
-----------------

These ran on main after ``0fc10c0``. None of them changes a layout or an input of sign-off's reports.

- Hand-off stamps (``27409a1``). In this session's new checkout ``make handoff`` started to write the
  channel's views again, because its sessions depended on the dates of their scripts. Each hand-off session
  and the flat timing sessions now depend on a content stamp. With the stamps in place on the r29 build,
  ``make handoff`` and the flat timing did nothing.
- Shift power (``a185556``). ``make handoff-shift-power`` ran to its end on the r29 hand-off (2,547 s at
  three threads, 8.9 GB): 95.5 mW for the block at TT, 20.2 to 20.7 mW a channel, 38.6 mW with every
  register held (r25: 95.2 mW).
- Bench runs ``rate_deep`` and ``rate_reset`` (``f6d89db``, ``e849d36``), both in ``make bench``:

  ================  ==============================================  ==========  =======================
  Run               Traffic                                         Design      Unit never moves host 3
  ================  ==============================================  ==========  =======================
  ``rate_deep``     440 cycles at hosts 0 to 2, 445 at host 3       67.23       59.74
  ``rate_reset``    150 and 155 cycles, core reset in mid-traffic   67.23       59.76
  ================  ==============================================  ==========  =======================

  ``make bench`` gives 20 passes and the three out-of-order misses as before (62.25, 50.83, 55.29 GB/s).
- Scratch runs of the rate case, not in the bench: in request order with host 3 five cycles later than the
  others, 67.23 GB/s at 440 cycles, 67.16 at 470 and 60.13 at 520, with the data right in each. At 520 cycles
  the 32 slots of a channel no longer cover a chunk's life.
- A scratch monitor of the lane arbiters (not committed), on a copy of the RTL whose alignment unit never
  moves host 3, with host 0 or host 2 one to fifteen cycles late (30 runs of 100 chunks a descriptor) and
  with host 3 five or six cycles late. Southward, the bursts of stations 0 and 2 met at channel 2's
  ``dn_out0`` for 2 to 15 cycles in all, host 2 lost at most 10 cycles of ``cpl2_ready`` and host 0 at most one, and every run
  moved 67.23 GB/s. Northward with host 3 five cycles late they met in 2,394 cycles at channel 1's ``up_out1``,
  the wait reached station 3 through channels 2 and 3, and hosts 1 and 3 each lost 798 cycles (59.75 GB/s).
  Design review finding 32 gives the reason.

Not run
-------

- ``make handoff`` and ``make handoff-check`` in the release clone; the hand-off of r29 stands
  (``runs/r29_signoff.rst``).
- ``.ci/run`` on a fresh clone of the new main.
