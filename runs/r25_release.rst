Run r25: the release run
========================

What was run
------------

Every step ran in a fresh clone of main at ``/work/release``, whose ``build`` is a link to an empty folder
under ``/var/cache``, at eight layout threads, on 2026-12-26.

1. ``make -j2 signoff SIGNOFF_FLAGS="--release --record"`` at ``840ce27``, from 05:07 to 05:49 UTC (2,512 s):

   - synthesis and the layouts of both levels: the channel's GDS 24 minutes after the start, the top's 16
     minutes later (stage times in ``build/*/logs/times.txt``);
   - both sign-off runs stopped at once, before any check, with

     ::

         SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

     A release run compares its figures with the committed ``runs/signoff.csv`` and cannot write it. The
     ``make signoff`` comment says so since ``c7d0e51``;
   - the own checks then ran on the layouts and all passed (below). ``make`` ended with exit 2 for the two
     sign-off errors.

2. The record. The channel's layout was the same byte for byte as r24's (``final.def``, ``final.v`` and its
   three timing views), whose whole run with ``--record`` had written the channel's figures. The top's
   layout differed from r24's only by the routed repair (``runs/r25_routed_repair.rst``); it was the same
   byte for byte as the scratch run of that record. Its slack was recorded with
   ``signoff run signoff/jamun_crd.toml --only slack --record -j 4``:

   - the first try stopped: ``error run: corner TT: there is no file build/crd_channel/views/crd_channel.typical.lib``.
     ``make signoff-top`` built the top's layout but not the channel's typical view, which only the earlier
     builds had left in place. ``make views-channel`` built it (the same file byte for byte as r24's), and
     ``signoff-top`` depends on it since ``92ccb1b``;
   - the second: ``PASS slack 36 of 36 items passed``, setup +15.3 ps and hold +4.0 ps, 484 s. The three figures
     were committed in ``c252ce5``; the top's other recorded figures stay those of r24's whole run.

3. The clone was brought to ``c252ce5`` (a fast-forward that changes no layout input: ``make`` rebuilt
   nothing), and the sign-off runs were made with the release bars on the same build folder:

   - ``make signoff-channel SIGNOFF_FLAGS=--release``, from 06:12 to 07:37 UTC (5,069 s):
     ``SIGNOFF PASS crd_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults``.
     Setup +2.5 ps at SS, hold +11.3 ps at FF, drop 0.114% (VDD) and 0.109% (VSS), 93.8 mW, 27 of 30 mutants
     caught (20 of 20 in control logic), lines 100%, branches 99.2%, the record 17 of 17;
   - ``make signoff-top SIGNOFF_FLAGS=--release``, from 07:38 to 08:57 UTC (4,752 s, 27 GB at most):
     ``SIGNOFF PASS jamun_crd: 30 passed; not applicable: frozen, antenna, rebuilt, faults``. Setup +15.3 ps at
     SS (``u_request_gen.u_translate.window_step_q[0]`` into ``u_request_gen.u_inflight.destination[12][217]``),
     hold +4.0 ps at FF (``cpl2_header[5]`` into ``u_west2.completion_open``); ``levels`` on the channel's
     passing report; goals 67.23 GB/s, 14 cycles and 126,133 um2; drop 0.61% (VDD) and 0.87% (VSS) with the
     channels' current; 440.7 mW; 28 of 30 mutants caught (19 of 20 in control logic), lines 100%, branches
     99.6%; DRC, LVS, routing and the constraint audit pass; the record 17 of 17.

   The verdict lines are in ``runs/signoff_excerpts.rst``.

4. ``make handoff`` (172 s) and ``make -j2 handoff-check`` (649 s) at ``c252ce5``. The views were built; the
   check failed::

       mode   check  corner  hand-off  sign-off difference  (ps)
       func   setup  SS           2.8      15.3      -12.5  over the tolerance
       func   hold   SS          19.4      19.3       +0.1  (not judged)
       func   setup  FF         185.5     184.1       +1.4  (not judged)
       func   hold   FF           4.2       4.0       +0.2
       shift  setup  SS        4391.4    4389.3       +2.1
       shift  hold   SS          19.4      19.3       +0.1  (not judged)
       shift  setup  FF        4688.5    4711.0      -22.6  (not judged)
       shift  hold   FF           4.2       4.9       -0.7

       func setup SS, hand-off 2.8 ps: u_channel1/u_regs.inject_bit[0]$_SDFFE_PP0P_ -> u_channel1/u_accumulator.g_sram[7].u_sram.u_macro
       func setup SS, sign-off 15.3 ps: u_request_gen.u_translate.window_step_q[0]$_DFFE_PP_ -> u_request_gen.u_inflight.destination[12][217]$_DFFE_PP_

   The hand-off is read flat, so its worst functional path at SS lies inside a channel; the top's sign-off run
   times the channel through its view and leaves that path to the channel's own run, which read the channel at
   +2.5 ps (on ``core_rst_n`` under its input budget). Every other judged figure agrees within 2.1 ps, and
   shift setup, which failed on r22 to r24, now agrees within 2.1 ps since the parasitics are read in full
   (``runs/r25_routed_repair.rst``). The check compares two path scopes and fails on that; the views were not
   changed. Taking the worst of the top's and the channel's runs instead was tried on these reports and does
   not serve either: the channel's run times its ports against its own budgets (``channel_id`` in shift at
   +4,200 ps, a tied input at the top), which no flat path matches. A flat reading restricted to the paths
   that start or end at the top's own registers and ports would compare like with like; it is not written.
   The check stays as it is, failing.

The release commit is ``c252ce5``: its ``make`` rebuilds the layouts of step 1 unchanged, and its sign-off
record and ``make signoff`` are those that the release runs read.

Own checks (step 1, at ``840ce27``)
-----------------------------------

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

The hand-off comparison was later limited to the paths that the top's sign-off times, and then passed on these
views (``runs/r25_handoff_scope.rst``).

Release 1.0 was later made from one ``make signoff`` at ``8c5dbe9``, which rebuilt these layouts byte for byte
(``runs/r26_release.rst``); ``c252ce5`` is no longer the release commit.
