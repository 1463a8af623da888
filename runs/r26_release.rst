Run r26: the release run, one ``make signoff``
==============================================

What was run
------------

A fresh clone of main at ``8c5dbe9``, whose ``build`` is a link to an empty folder under ``/var/cache``, ran
on 2026-12-26, at eight layout threads::

    make -j2 signoff SIGNOFF_FLAGS=--release

from 10:44:57 to 14:16:36 UTC (12,699 s), and ended with exit 0. The sign-off record that the release bars
compare with was that of ``c252ce5`` (``runs/signoff.csv``), unchanged since.

- Synthesis and the channel's layout: the channel's GDS 24 minutes after the start; its views followed, and the
  top's layout (GDS at 42 minutes) was built beside the channel's sign-off run.
- ``signoff run signoff/crd_channel.toml -j 4 --release``: from 11:09 to 12:47 UTC (98 minutes, beside the
  top's layout), ``SIGNOFF PASS crd_channel: 28 passed``.
- ``signoff run signoff/jamun_crd.toml -j 8 --release``: from 12:47 to 14:15 UTC (87 minutes),
  ``SIGNOFF PASS jamun_crd: 30 passed``.
- The own checks of ``make signoff`` then ran on the same layouts and all passed (below).

The layouts are r25's: ``final.def`` and ``final.v`` of both levels are the same byte for byte as those of
the r25 build (``runs/r25_release.rst``), and both sign-off reports give the same figures as r25's in every
field but the simulator's own run time (``rtl_simulation_s``). Only the GDS files differ in their bytes,
among sign-off's input hashes; they are merged anew by each build.

Sign-off
--------

Channel::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 36 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  design       14 of 14 items passed, 42 s
    PASS  grid         7 of 7 items passed, 50 s
    PASS  structure    7 of 7 items passed, 60 s
    PASS  macros       7 of 7 items passed, 77 s
    PASS  crossings    8 of 8 items passed, 182 s
    PASS  lvs          7 of 7 items passed, 374 s
    PASS  equiv        6 of 6 items passed, 829 s
    PASS  rtl          7 of 7 items passed, 1008 s
    PASS  coverage     3 of 3 items passed, 1264 s
    PASS  bench        16 of 16 items passed, 1444 s
    PASS  parasitics   3 of 3 items passed, 1541 s
    PASS  electrical   13 of 13 items passed, 1542 s
    PASS  slack        36 of 36 items passed, 1544 s
    PASS  corners      11 of 11 items passed, 1544 s
    PASS  routing      5 of 5 items passed, 2220 s
    PASS  power        4 of 4 items passed, 3411 s
    PASS  ir           2 of 2 items passed, 3541 s
    PASS  drc          3 of 3 items passed, 3730 s
    PASS  gatesim      24 of 24 items passed, 3943 s
    PASS  mutants      2 of 2 items passed, 4411 s
    PASS  exceptions   3 of 3 items passed, 5894 s
    PASS  clocks       13 of 13 items passed, 5895 s
    PASS  constrained  19 of 19 items passed, 5895 s
    PASS  sdc          21 of 21 items passed, 5902 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_host_gbps=67.23 bench_latency_cycles=14 synth_cells=99872 die_area_um2=23829 core_area_um2=23467 cell_area_um2=17447 wire_length_um=1.0216e+06 power_mw=93.831 period_ns=0.952 setup_slac
    SIGNOFF PASS crd_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Top::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 41 s
    PASS  placement    4 of 4 items passed, 44 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  grid         7 of 7 items passed, 90 s
    PASS  crossings    10 of 10 items passed, 243 s
    PASS  bench        16 of 16 items passed, 250 s
    PASS  parasitics   3 of 3 items passed, 772 s
    PASS  electrical   13 of 13 items passed, 772 s
    PASS  slack        36 of 36 items passed, 793 s
    PASS  corners      11 of 11 items passed, 794 s
    PASS  gatesim      24 of 24 items passed, 798 s
    PASS  macros       15 of 15 items passed, 848 s
    PASS  coverage     3 of 3 items passed, 940 s
    PASS  power        4 of 4 items passed, 1033 s
    PASS  equiv        6 of 6 items passed, 1216 s
    PASS  ir           2 of 2 items passed, 1324 s
    PASS  lvs          7 of 7 items passed, 1488 s
    PASS  rtl          7 of 7 items passed, 1491 s
    PASS  mutants      2 of 2 items passed, 3586 s
    PASS  drc          3 of 3 items passed, 3706 s
    PASS  exceptions   3 of 3 items passed, 4635 s
    PASS  clocks       13 of 13 items passed, 4638 s
    PASS  constrained  19 of 19 items passed, 4639 s
    PASS  sdc          21 of 21 items passed, 4642 s
    PASS  routing      5 of 5 items passed, 5216 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_host_gbps=67.23 bench_latency_cycles=14 synth_cells=77022 die_area_um2=1.2613e+05 core_area_um2=1.2535e+05 cell_area_um2=14748 wire_length_um=9.9309e+05 power_mw=440.69 period_ns=0.952 
    SIGNOFF PASS jamun_crd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

- channel: setup +2.5 ps at SS (``core_rst_n`` under its input budget), hold +11.3 ps at FF, drop 0.114% on
  VDD and 0.109% on VSS, 93.8 mW, 27 of 30 mutants caught (20 of 20 in control logic), lines 100%, branches
  99.2%;
- top: setup +15.3 ps at SS (``u_request_gen.u_translate.window_step_q[0]`` into
  ``u_request_gen.u_inflight.destination[12][217]``), hold +4.0 ps at FF (``cpl2_header[5]`` into
  ``u_west2.completion_open``); goals 67.23 GB/s, 14 cycles, 126,133 um2; drop 0.61% on VDD and 0.87% on
  VSS with the channels' current; 440.7 mW; 28 of 30 mutants caught (19 of 20 in control logic), lines
  100%, branches 99.6%.

Own checks
----------

=========================================== ======================================================================
Check                                       Result
=========================================== ======================================================================
flat timing, ``make signoff-flat-timing``   pass: func setup +1.21 ps at SS (``u_channel1/u_regs.inject_bit[0]``
                                            into an SRAM of the same channel), hold +4.79 ps at FF; shift setup
                                            4,335.7 ps at SS, hold +4.01 ps at FF; no driver with a load lacks
                                            parasitics
clock tree, ``make signoff-clock-tree``     pass: insertion 347.7 to 449.3 ps at SS (limit 650); skew 35.5 ps in
                                            each channel, 44.8 ps in the top's own logic, 80.0 ps across the block
                                            (limits 60 and 120); the check banks' ``wclk`` +68.9 ps against +70
                                            planned
hold cells, ``make signoff-hold``           pass: 4.05% in the channel, 4.11% at the top, 4.06% in all (limit 6%)
SLVT share, ``make signoff-vt``             pass: 10.8% in the channel, 6.7% at the top, 10.0% in all (limit 32%)
utilization, ``make signoff-utilization``   63.4% from the synthesized areas (plan 63%)
clock slew, ``make signoff-clock-slew``     no clock-path slew limit in the constraints; left to the library
                                            limits
scan shift, ``check-scan-*``                pass: 4 chains of the channel and 20 of the top shifted through
four-state, ``check-four-state``            pass: ``+test=latency`` (14 cycles), ``+test=resets``,
                                            ``+test=errors``
equivalence, ``check-equivalence-*``        both final netlists EQUIVALENT to the RTL, scan held off
=========================================== ======================================================================

``signoff/pending`` is empty. The clock schedule and the hold tally (``doc/clock_schedule.rst``,
``doc/hold_tally.rst``) were generated from this run (``make signoff-clock-tree signoff-hold doc-tables
RUN="r26 at 8c5dbe9"`` in the clone).

The release commit
------------------

Release 1.0 is ``8c5dbe9``, the commit whose ``make signoff`` gave these figures. The commits after it change
no input of a layout or of ``make signoff``: they limit ``make handoff-check`` to the paths that the top's
sign-off times (``runs/r25_handoff_scope.rst``), add ``make handoff-shift-power``, and bring the records and
documents to this run.

Later, ``b1db7af`` changed an input of every layout: it sorts the kit's library names before taking the first
of a pattern. Built from an empty folder with it, the layouts are the same byte for byte as these (run r27,
``runs/r27_library_order.rst``).

Hand-off
--------

In the same clone, brought to ``2a92bb3`` (a fast-forward that changes no input of a layout, so ``make``
rebuilt nothing), ``make handoff`` built every view of both levels in 168 s, and
``make -j3 handoff-check handoff-shift-power`` read them back. The comparison passed, on the paths that the
top's sign-off times (``runs/r25_handoff_scope.rst``), with the same table as on r25's views::

    mode   check  corner  hand-off  sign-off difference      flat  (ps)
    func   setup  SS          15.3      15.3       -0.0       2.8
    func   hold   SS          19.4      19.3       +0.1      19.4  (not judged)
    func   setup  FF         185.5     184.1       +1.4     185.5  (not judged)
    func   hold   FF           4.2       4.0       +0.2       4.2
    shift  setup  SS        4391.4    4389.3       +2.1    4391.4
    shift  hold   SS          19.4      19.3       +0.1      19.4  (not judged)
    shift  setup  FF        4711.0    4711.0       -0.0    4688.5  (not judged)
    shift  hold   FF           4.2       4.9       -0.7       4.2

No loaded driver lacks parasitics, and the channel's hand-off LEF and Liberty are the same byte for byte as the
views that the top was built on. The sessions took 506 to 606 s each.

``make handoff-shift-power`` (1,720 s, 8.9 GB) gave the same report as on r25's hand-off: 95.2 mW for the block
at TT with the register outputs changing on half of the shift cycles (20.2 to 20.7 mW per channel), and 38.6 mW
with every register held. It is an estimate of our own, since sign-off's power holds the scan inputs
(``doc/integration.rst``).
