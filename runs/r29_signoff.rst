Run r29: both levels signed off again
=====================================

Why the runs were repeated
--------------------------

The top's first sign-off of r29 (``runs/r29_host_phase.rst``) failed ``levels`` because the channel's report
was r28's. The channel's whole sign-off then passed, but two later changes left its report stale again:

- ``776f9ad`` changed ``tb/crd_tb_host.sv`` after the channel's run had read it, and every bench file is an
  input of both levels' reports.
- In a fresh checkout, make merged the channel's GDS again, because the merge depended on the date of
  ``scripts/def2gds.py``. The new GDS differed from the signed-off one in 3,528 bytes of cell dates, so its
  hash no longer matched the channel's report. The signed-off GDS was put back from the hand-off copy before
  anything read it.

We made these changes before running again:

- ``83047fc``: the merge has a content stamp like every other stage, so a checkout that changes no input merges
  nothing.
- ``ab2a4f8``: the merge writes no dates. Two merges of the channel's final DEF gave the same bytes.
- ``f8267d0``: the bench's ``phase_sparse`` run, which answers the survivor ``crd_rg_align.sv:33`` of the
  first r29 draw (``tb/README.rst``). The top's extra bench runs it.

The layouts are r29's. The final DEF, netlist and parasitics of both levels did not change. Only the GDS files
were merged again, without dates.

What was run
------------

From 2026-12-27 20:16 to 2026-12-28 01:37 UTC, in ``/work/main`` with ``build`` linked to the build folder of r29:

- ``make route-top views-channel``: only the two GDS merges ran (20:16 to 20:19 UTC).
- ``make bench``: the twenty earlier runs gave their earlier results, and ``phase_sparse`` passed (20 moves,
  49 decisions judged).
- ``make signoff-channel SIGNOFF_FLAGS=--record SIGNOFF_RUN_CORES=12``, 20:34 to 21:57 UTC:
  ``SIGNOFF PASS crd_channel: 27 passed``. The record it wrote equals the committed one.
- ``make signoff-top SIGNOFF_FLAGS=--record SIGNOFF_TOP_CORES=12``, 21:57 to 23:32 UTC: ``SIGNOFF FAIL``, 28
  passed, failed ``levels`` with ``nothing fails under the pending row jamun_crd:levels: remove the row``.
  The channel's item of ``levels`` passed. The pending row was then removed.
- The same command again, 23:32 to 01:06 UTC: ``SIGNOFF PASS jamun_crd: 29 passed; not applicable: frozen,
  antenna, rebuilt, faults, record``. The record it wrote equals the committed one.

Sign-off
--------

Figures of the top's sign-off (first r29 run against this one):

====================================  ======================  ======================
Figure                                r29, first run          r29, this run
====================================  ======================  ======================
setup, SS / hold, FF                  +12.0 / +4.2 ps         +12.0 / +4.2 ps
drop VDD / VSS                        0.61 / 0.86%            0.61 / 0.86%
power, block                          442.1 mW                442.1 mW
mutants, all / control                26 of 30 / 19 of 20     28 of 30 / 19 of 20
levels                                fail (r28's channel)    pass
====================================  ======================  ======================

Survivors of the top's draw in this run: ``crd_hold_queue.sv:29`` (7), ``crd_clock_gate.sv:9`` (26) and
``crd_skid.sv:42`` (91, control), all explained in ``tb/README.rst``. The two survivors of the first draw,
mutants 18 (``crd_rg_host_queue.sv:39``) and 22 (``crd_rg_align.sv:33``), were drawn again and caught, the first
by ``workload`` through the hold-back check and the second by ``phase_sparse`` in the extra bench. By the main
bench alone, without the extra bench, the top caught 27 of 30.

Not run
-------

- The own checks of ``make signoff`` were not repeated. They read the final netlists and parasitics, which
  did not change, and passed on r29 (``runs/r29_host_phase.rst``).
- A release run (the last is r26).
- The shift power estimate of the hand-off (``make handoff-shift-power``). It was stopped twice, at 20:34 UTC to
  leave memory to the channel's sign-off and at 01:38 UTC when the session's time ran short, so the documents'
  shift power is still r26's.

Hand-off
--------

``make handoff`` built the hand-off again on the new GDS (20:20 UTC). ``make handoff-check``, after the top's
sign-off (01:14 to 01:37 UTC), agreed with it within 1.5 ps on every judged figure, the same table as on r29's
first sign-off::

    mode   check  corner  hand-off  sign-off difference      flat  (ps)
    func   setup  SS          13.5      12.0       +1.5       2.8
    func   hold   FF           5.2       4.5       +0.7       5.2
    shift  setup  SS        4552.8    4552.8       -0.0    4541.2
    shift  hold   FF           4.9       4.2       +0.7       4.9

The four channel views in the hand-off equal those that the top was built on.
