Sign-off report excerpts
========================

Run r29, both levels again
--------------------------

The channel's and then the top's whole sign-off on the layouts of r29, with the GDS merged again without dates
(``runs/r29_signoff.rst``). Lines are cut at 200 characters and notes are left out.

Channel, ``make signoff-channel SIGNOFF_FLAGS=--record SIGNOFF_RUN_CORES=12``, 20:34 to 21:57 UTC::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 38 s
    PASS  size         2 of 2 items passed, 43 s
    PASS  grid         7 of 7 items passed, 51 s
    PASS  structure    7 of 7 items passed, 64 s
    PASS  macros       7 of 7 items passed, 65 s
    PASS  design       14 of 14 items passed, 67 s
    PASS  bench        16 of 16 items passed, 130 s
    PASS  crossings    8 of 8 items passed, 162 s
    PASS  coverage     3 of 3 items passed, 212 s
    PASS  lvs          7 of 7 items passed, 366 s
    PASS  equiv        6 of 6 items passed, 379 s
    PASS  electrical   13 of 13 items passed, 408 s
    PASS  parasitics   3 of 3 items passed, 408 s
    PASS  slack        36 of 36 items passed, 412 s
    PASS  corners      11 of 11 items passed, 413 s
    PASS  rtl          7 of 7 items passed, 926 s
    PASS  routing      5 of 5 items passed, 1356 s
    PASS  drc          3 of 3 items passed, 1392 s
    PASS  gatesim      24 of 24 items passed, 1426 s
    PASS  mutants      2 of 2 items passed, 1496 s
    PASS  power        4 of 4 items passed, 1580 s
    PASS  ir           2 of 2 items passed, 1699 s
    PASS  exceptions   3 of 3 items passed, 4836 s
    PASS  clocks       13 of 13 items passed, 4837 s
    PASS  constrained  19 of 19 items passed, 4838 s
    PASS  sdc          21 of 21 items passed, 4841 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_host_gbps=67.23 bench_latency_cycles=14 synth_cells=99872 die_area_um2=23829 core_area_um2=23467 cell_area_um2=17447 wire_length_um=1.0216e+06 power_mw=93.831 period_ns=0.952 setup_slac
    SIGNOFF PASS crd_channel: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top, ``make signoff-top SIGNOFF_FLAGS=--record SIGNOFF_TOP_CORES=12``, 23:32 to 01:06 UTC, after an earlier run
that failed ``levels`` only on its pending row (``nothing fails under the pending row jamun_crd:levels: remove
the row``)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 58 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 86 s
    PASS  placement    4 of 4 items passed, 87 s
    PASS  structure    7 of 7 items passed, 99 s
    PASS  grid         7 of 7 items passed, 159 s
    PASS  crossings    10 of 10 items passed, 208 s
    PASS  bench        16 of 16 items passed, 249 s
    PASS  coverage     3 of 3 items passed, 325 s
    PASS  macros       15 of 15 items passed, 592 s
    PASS  equiv        6 of 6 items passed, 598 s
    PASS  gatesim      24 of 24 items passed, 678 s
    PASS  parasitics   3 of 3 items passed, 1135 s
    PASS  electrical   13 of 13 items passed, 1137 s
    PASS  slack        36 of 36 items passed, 1144 s
    PASS  power        4 of 4 items passed, 1145 s
    PASS  corners      11 of 11 items passed, 1146 s
    PASS  rtl          7 of 7 items passed, 1516 s
    PASS  ir           2 of 2 items passed, 1547 s
    PASS  lvs          7 of 7 items passed, 2018 s
    PASS  mutants      2 of 2 items passed, 3001 s
    PASS  drc          3 of 3 items passed, 3458 s
    PASS  exceptions   3 of 3 items passed, 5109 s
    PASS  clocks       13 of 13 items passed, 5110 s
    PASS  constrained  19 of 19 items passed, 5110 s
    PASS  sdc          21 of 21 items passed, 5117 s
    PASS  routing      5 of 5 items passed, 5588 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_host_gbps=67.23 bench_latency_cycles=14 synth_cells=77251 die_area_um2=1.2613e+05 core_area_um2=1.2535e+05 cell_area_um2=14800 wire_length_um=9.7181e+05 power_mw=442.1 period_ns=0.952 s
    SIGNOFF PASS jamun_crd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Run r29
-------

The top's sign-off on its layout built at ``6ce36a3`` (``runs/r29_host_phase.rst``), with ``make signoff-top
SIGNOFF_FLAGS=--record SIGNOFF_TOP_CORES=12``, from Sun Dec 27 14:04:13 UTC 2026 to Sun Dec 27 15:31:24 UTC 2026.
Lines are cut at 200 characters and notes are left out.

Top, ``signoff run signoff/jamun_crd.toml -j 12 --record``::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 49 s
    PASS  placement    4 of 4 items passed, 60 s
    PASS  design       14 of 14 items passed, 69 s
    PASS  structure    7 of 7 items passed, 83 s
    PASS  grid         7 of 7 items passed, 140 s
    PASS  bench        16 of 16 items passed, 215 s
    PASS  crossings    10 of 10 items passed, 272 s
    PASS  coverage     3 of 3 items passed, 307 s
    PASS  equiv        6 of 6 items passed, 547 s
    PASS  gatesim      24 of 24 items passed, 655 s
    PASS  parasitics   3 of 3 items passed, 1084 s
    PASS  electrical   13 of 13 items passed, 1097 s
    PASS  slack        36 of 36 items passed, 1107 s
    PASS  power        4 of 4 items passed, 1108 s
    PASS  corners      11 of 11 items passed, 1111 s
    PASS  macros       15 of 15 items passed, 1113 s
    PASS  rtl          7 of 7 items passed, 1434 s
    PASS  ir           2 of 2 items passed, 1512 s
    PASS  lvs          7 of 7 items passed, 2030 s
    PASS  mutants      2 of 2 items passed, 3197 s
    PASS  drc          3 of 3 items passed, 3378 s
    PASS  exceptions   3 of 3 items passed, 4767 s
    PASS  clocks       13 of 13 items passed, 4767 s
    PASS  constrained  19 of 19 items passed, 4768 s
    PASS  sdc          21 of 21 items passed, 4772 s
    PASS  routing      5 of 5 items passed, 5205 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail crd_channel: build/signoff/crd_channel/report.json says PASS, but changed since: rtl/crd_request_gen.sv, rtl/crd_rg_host_queue.sv, rtl/crd_west_station.sv, rtl/jamun_crd.sv
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_host_gbps=67.23 bench_latency_cycles=14 synth_cells=77251 die_area_um2=1.2613e+05 core_area_um2=1.2535e+05 cell_area_um2=14800 wire_length_um=9.7181e+05 power_mw=442.1 period_ns=0.952 s
    SIGNOFF FAIL jamun_crd (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
    make: *** [signoff.mk:37: signoff-top] Error 1

Channel, the whole sign-off after the top's, ``signoff run signoff/crd_channel.toml -j 8 --record``, 16:08 to 17:29 UTC::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 42 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  grid         7 of 7 items passed, 53 s
    PASS  design       14 of 14 items passed, 67 s
    PASS  structure    7 of 7 items passed, 69 s
    PASS  macros       7 of 7 items passed, 69 s
    PASS  crossings    8 of 8 items passed, 188 s
    PASS  equiv        6 of 6 items passed, 364 s
    PASS  bench        16 of 16 items passed, 397 s
    PASS  lvs          7 of 7 items passed, 432 s
    PASS  parasitics   3 of 3 items passed, 469 s
    PASS  electrical   13 of 13 items passed, 470 s
    PASS  slack        36 of 36 items passed, 473 s
    PASS  corners      11 of 11 items passed, 473 s
    PASS  coverage     3 of 3 items passed, 634 s
    PASS  drc          3 of 3 items passed, 1778 s
    PASS  rtl          7 of 7 items passed, 1882 s
    PASS  routing      5 of 5 items passed, 1896 s
    PASS  gatesim      24 of 24 items passed, 2000 s
    PASS  power        4 of 4 items passed, 2024 s
    PASS  ir           2 of 2 items passed, 2143 s
    PASS  mutants      2 of 2 items passed, 2162 s
    PASS  exceptions   3 of 3 items passed, 4829 s
    PASS  clocks       13 of 13 items passed, 4830 s
    PASS  constrained  19 of 19 items passed, 4830 s
    PASS  sdc          21 of 21 items passed, 4833 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_host_gbps=67.23 bench_latency_cycles=14 synth_cells=99872 die_area_um2=23829 core_area_um2=23467 cell_area_um2=17447 wire_length_um=1.0216e+06 power_mw=93.831 period_ns=0.952 setup_slac
    SIGNOFF PASS crd_channel: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Channel, sign-off's function group only, with the new top in its bench, at ``fffe814``
(``signoff run signoff/crd_channel.toml --only lock,design,bench,gatesim,coverage,mutants -j 4``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 45 s
    PASS  bench        16 of 16 items passed, 334 s
    PASS  coverage     3 of 3 items passed, 403 s
    PASS  gatesim      24 of 24 items passed, 1579 s
    PASS  mutants      2 of 2 items passed, 1743 s
    figures: bench_host_gbps=67.23 bench_latency_cycles=14
    SIGNOFF PARTIAL crd_channel (not signed off): 6 passed; not run: size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, sl

Run r28
-------

``make -j2 signoff SIGNOFF_FLAGS=--record`` on the layouts built at ``192e99c``, 2026-12-27 (``runs/r28_signoff.rst``).
Lines are cut at 200 characters and notes are left out.

Channel, ``signoff run signoff/crd_channel.toml -j 6 --record``, 123 minutes::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 69 s
    PASS  size         2 of 2 items passed, 73 s
    PASS  design       14 of 14 items passed, 75 s
    PASS  grid         7 of 7 items passed, 91 s
    PASS  structure    7 of 7 items passed, 97 s
    PASS  macros       7 of 7 items passed, 188 s
    PASS  crossings    8 of 8 items passed, 284 s
    PASS  equiv        6 of 6 items passed, 722 s
    PASS  lvs          7 of 7 items passed, 778 s
    PASS  bench        16 of 16 items passed, 988 s
    PASS  parasitics   3 of 3 items passed, 1254 s
    PASS  electrical   13 of 13 items passed, 1254 s
    PASS  corners      11 of 11 items passed, 1260 s
    PASS  slack        36 of 36 items passed, 1261 s
    PASS  rtl          7 of 7 items passed, 1904 s
    PASS  coverage     3 of 3 items passed, 2075 s
    PASS  power        4 of 4 items passed, 3016 s
    PASS  ir           2 of 2 items passed, 3593 s
    PASS  routing      5 of 5 items passed, 3992 s
    PASS  drc          3 of 3 items passed, 4279 s
    PASS  gatesim      24 of 24 items passed, 4410 s
    PASS  mutants      2 of 2 items passed, 4718 s
    PASS  exceptions   3 of 3 items passed, 7352 s
    PASS  clocks       13 of 13 items passed, 7354 s
    PASS  constrained  19 of 19 items passed, 7354 s
    PASS  sdc          21 of 21 items passed, 7360 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_host_gbps=67.23 bench_latency_cycles=14 synth_cells=99872 die_area_um2=23829 core_area_um2=23467 cell_area_um2=17447 wire_length_um=1.0216e+06 power_mw=93.831 period_ns=0.952 setup_slac
    SIGNOFF PASS crd_channel: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top, ``signoff run signoff/jamun_crd.toml -j 12 --record``, from 05:55 UTC.::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 58 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 69 s
    PASS  placement    4 of 4 items passed, 88 s
    PASS  design       14 of 14 items passed, 95 s
    PASS  grid         7 of 7 items passed, 170 s
    PASS  bench        16 of 16 items passed, 196 s
    PASS  crossings    10 of 10 items passed, 224 s
    PASS  coverage     3 of 3 items passed, 321 s
    PASS  equiv        6 of 6 items passed, 666 s
    PASS  gatesim      24 of 24 items passed, 718 s
    PASS  macros       15 of 15 items passed, 718 s
    PASS  parasitics   3 of 3 items passed, 1243 s
    PASS  electrical   13 of 13 items passed, 1245 s
    PASS  slack        36 of 36 items passed, 1269 s
    PASS  power        4 of 4 items passed, 1271 s
    PASS  corners      11 of 11 items passed, 1274 s
    PASS  rtl          7 of 7 items passed, 1509 s
    PASS  ir           2 of 2 items passed, 1729 s
    PASS  lvs          7 of 7 items passed, 2369 s
    PASS  mutants      2 of 2 items passed, 3916 s
    PASS  drc          3 of 3 items passed, 4330 s
    PASS  exceptions   3 of 3 items passed, 6262 s
    PASS  clocks       13 of 13 items passed, 6264 s
    PASS  constrained  19 of 19 items passed, 6265 s
    PASS  sdc          21 of 21 items passed, 6271 s
    PASS  routing      5 of 5 items passed, 6851 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_host_gbps=67.23 bench_latency_cycles=14 synth_cells=77294 die_area_um2=1.2613e+05 core_area_um2=1.2535e+05 cell_area_um2=14672 wire_length_um=9.8312e+05 power_mw=442.2 period_ns=0.952 s
    SIGNOFF PASS jamun_crd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Release run r26
---------------

One ``make -j2 signoff SIGNOFF_FLAGS=--release`` from an empty build folder at commit ``8c5dbe9``, 2026-12-26
(``runs/r26_release.rst``). The layouts are r25's byte for byte. Lines are cut at 200 characters and notes are
left out.

Top, ``signoff run signoff/jamun_crd.toml -j 8 --release``, 87 minutes::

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

Channel, ``signoff run signoff/crd_channel.toml -j 4 --release``, 98 minutes beside the top's layout::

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

Release runs of r25
-------------------

Top, layout r25 (built by ``make`` from an empty build folder at ``840ce27``), whole run with the release bars at
commit ``c252ce5`` (``make signoff-top SIGNOFF_FLAGS=--release``, that is ``signoff run signoff/jamun_crd.toml -j 8
--release``), 2026-12-26, 79 minutes. Lines are cut at 200 characters and notes are left out::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 39 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 52 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  design       14 of 14 items passed, 65 s
    PASS  grid         7 of 7 items passed, 89 s
    PASS  crossings    10 of 10 items passed, 146 s
    PASS  bench        16 of 16 items passed, 345 s
    PASS  parasitics   3 of 3 items passed, 738 s
    PASS  electrical   13 of 13 items passed, 740 s
    PASS  slack        36 of 36 items passed, 753 s
    PASS  corners      11 of 11 items passed, 755 s
    PASS  macros       15 of 15 items passed, 760 s
    PASS  gatesim      24 of 24 items passed, 772 s
    PASS  coverage     3 of 3 items passed, 779 s
    PASS  equiv        6 of 6 items passed, 825 s
    PASS  power        4 of 4 items passed, 983 s
    PASS  rtl          7 of 7 items passed, 1045 s
    PASS  ir           2 of 2 items passed, 1304 s
    PASS  lvs          7 of 7 items passed, 1451 s
    PASS  routing      5 of 5 items passed, 2714 s
    PASS  mutants      2 of 2 items passed, 3852 s
    PASS  drc          3 of 3 items passed, 4233 s
    PASS  exceptions   3 of 3 items passed, 4724 s
    PASS  clocks       13 of 13 items passed, 4725 s
    PASS  constrained  19 of 19 items passed, 4726 s
    PASS  sdc          21 of 21 items passed, 4730 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_host_gbps=67.23 bench_latency_cycles=14 synth_cells=77022 die_area_um2=1.2613e+05 core_area_um2=1.2535e+05 cell_area_um2=14748 wire_length_um=9.9309e+05 power_mw=440.69 period_ns=0.952 
    SIGNOFF PASS jamun_crd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Channel, layout r25 (the same as r24 byte for byte; built by ``make`` from an empty build folder at ``840ce27``),
whole run with the release bars at commit ``c252ce5`` (``make signoff-channel SIGNOFF_FLAGS=--release``, that is
``signoff run signoff/crd_channel.toml -j 4 --release``), 2026-12-26, 84 minutes. Lines are cut at 200 characters
and notes are left out::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 39 s
    PASS  size         2 of 2 items passed, 43 s
    PASS  grid         7 of 7 items passed, 49 s
    PASS  structure    7 of 7 items passed, 59 s
    PASS  design       14 of 14 items passed, 68 s
    PASS  macros       7 of 7 items passed, 69 s
    PASS  crossings    8 of 8 items passed, 173 s
    PASS  lvs          7 of 7 items passed, 324 s
    PASS  equiv        6 of 6 items passed, 409 s
    PASS  parasitics   3 of 3 items passed, 1055 s
    PASS  electrical   13 of 13 items passed, 1055 s
    PASS  slack        36 of 36 items passed, 1058 s
    PASS  corners      11 of 11 items passed, 1058 s
    PASS  rtl          7 of 7 items passed, 1316 s
    PASS  bench        16 of 16 items passed, 1541 s
    PASS  power        4 of 4 items passed, 2202 s
    PASS  ir           2 of 2 items passed, 2578 s
    PASS  routing      5 of 5 items passed, 2596 s
    PASS  coverage     3 of 3 items passed, 3085 s
    PASS  drc          3 of 3 items passed, 3476 s
    PASS  gatesim      24 of 24 items passed, 3641 s
    PASS  mutants      2 of 2 items passed, 4033 s
    PASS  exceptions   3 of 3 items passed, 5051 s
    PASS  clocks       13 of 13 items passed, 5052 s
    PASS  constrained  19 of 19 items passed, 5052 s
    PASS  sdc          21 of 21 items passed, 5056 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_host_gbps=67.23 bench_latency_cycles=14 synth_cells=99872 die_area_um2=23829 core_area_um2=23467 cell_area_um2=17447 wire_length_um=1.0216e+06 power_mw=93.831 period_ns=0.952 setup_slac
    SIGNOFF PASS crd_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Top, layout r25, the slack record at ``840ce27`` that the top's release run compares with
(``signoff run signoff/jamun_crd.toml --only slack --record -j 4``), 2026-12-26, 8 minutes::

    PASS  slack        36 of 36 items passed, 482 s
    N/A   record       3 figures were written to runs/signoff.csv, not compared
    figures: period_ns=0.952 setup_slack_ns=0.015262 hold_slack_ns=0.003983
    SIGNOFF PARTIAL jamun_crd (not signed off): 1 passed; not applicable: record; not run: lock, design, [...]

Earlier runs
------------

Top, layout r24, whole run with ``--record`` at commit ``59f2759`` (layouts built at ``4a43a53``;
``signoff run signoff/jamun_crd.toml -j 8 --record``), 2026-12-26, 72 minutes. Lines are cut at 200 characters
and notes are left out; the slack miss is the pending row::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 43 s
    PASS  placement    4 of 4 items passed, 45 s
    PASS  design       14 of 14 items passed, 51 s
    PASS  structure    7 of 7 items passed, 57 s
    PASS  grid         7 of 7 items passed, 86 s
    PASS  bench        16 of 16 items passed, 225 s
    PASS  crossings    10 of 10 items passed, 226 s
    PASS  gatesim      24 of 24 items passed, 644 s
    PASS  macros       15 of 15 items passed, 679 s
    PASS  parasitics   3 of 3 items passed, 731 s
    PASS  electrical   13 of 13 items passed, 734 s
            fail setup/func/SS: -0.00935 ns (at least 0), u_channel1/eg_valid to u_merge1.g_skid.u_skid.entry[957]$_DFFE_PP_/D; 12 of 49889 endpoints miss, by 0.02636 ns in all [open: setup at SS misses o
    PASS  power        4 of 4 items passed, 739 s
    PASS  corners      11 of 11 items passed, 741 s
    PASS  equiv        6 of 6 items passed, 764 s
    PASS  coverage     3 of 3 items passed, 764 s
    PASS  rtl          7 of 7 items passed, 973 s
    PASS  ir           2 of 2 items passed, 1123 s
    PASS  lvs          7 of 7 items passed, 1392 s
    PASS  mutants      2 of 2 items passed, 3229 s
    PASS  drc          3 of 3 items passed, 3578 s
    PASS  exceptions   3 of 3 items passed, 4316 s
    PASS  clocks       13 of 13 items passed, 4317 s
    PASS  constrained  19 of 19 items passed, 4317 s
    PASS  sdc          21 of 21 items passed, 4320 s
    PASS  routing      5 of 5 items passed, 4707 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_host_gbps=67.23 bench_latency_cycles=14 synth_cells=77022 die_area_um2=1.2613e+05 core_area_um2=1.2535e+05 cell_area_um2=14673 wire_length_um=9.8579e+05 power_mw=440.63 period_ns=0.952 
    SIGNOFF OPEN jamun_crd (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Channel, layout r24, whole run with ``--record`` at commit ``4a43a53`` (layouts built at ``4a43a53``;
``signoff run signoff/crd_channel.toml -j 4 --record``), 2026-12-25, 93 minutes. Lines are cut at 200 characters
and notes are left out::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 36 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  grid         7 of 7 items passed, 50 s
    PASS  design       14 of 14 items passed, 57 s
    PASS  structure    7 of 7 items passed, 57 s
    PASS  macros       7 of 7 items passed, 74 s
    PASS  crossings    8 of 8 items passed, 193 s
    PASS  lvs          7 of 7 items passed, 340 s
    PASS  rtl          7 of 7 items passed, 1280 s
    PASS  equiv        6 of 6 items passed, 1337 s
    PASS  bench        16 of 16 items passed, 1350 s
    PASS  parasitics   3 of 3 items passed, 1578 s
    PASS  electrical   13 of 13 items passed, 1579 s
    PASS  slack        36 of 36 items passed, 1583 s
    PASS  corners      11 of 11 items passed, 1583 s
    PASS  power        4 of 4 items passed, 1600 s
    PASS  coverage     3 of 3 items passed, 1607 s
    PASS  ir           2 of 2 items passed, 1887 s
    PASS  routing      5 of 5 items passed, 2856 s
    PASS  drc          3 of 3 items passed, 3245 s
    PASS  gatesim      24 of 24 items passed, 3283 s
    PASS  mutants      2 of 2 items passed, 3768 s
    PASS  exceptions   3 of 3 items passed, 5561 s
    PASS  clocks       13 of 13 items passed, 5562 s
    PASS  constrained  19 of 19 items passed, 5563 s
    PASS  sdc          21 of 21 items passed, 5567 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_host_gbps=67.23 bench_latency_cycles=14 synth_cells=99872 die_area_um2=23829 core_area_um2=23467 cell_area_um2=17447 wire_length_um=1.0216e+06 power_mw=93.831 period_ns=0.952 setup_slac
    SIGNOFF PASS crd_channel: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Channel, layout r22, ``signoff run signoff/crd_channel.toml --only placement,size,structure,crossings,equiv,lvs,drc,power,ir,antenna -j 8``
at commit ``00ef9f7``, 2026-12-25::

    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 26 s
    PASS  placement    4 of 4 items passed, 37 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  crossings    8 of 8 items passed, 108 s
    PASS  equiv        6 of 6 items passed, 137 s
    PASS  lvs          7 of 7 items passed, 208 s
    PASS  drc          3 of 3 items passed, 483 s
    PASS  power        4 of 4 items passed, 918 s
    PASS  ir           2 of 2 items passed, 1045 s
    SIGNOFF PARTIAL crd_channel (not signed off): 9 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rtl, frozen, macros, grid, routing, corners, parasitics, slac

Top, layout r23a, whole run with ``--record`` at commit ``756592e``
(``signoff run signoff/jamun_crd.toml --record -j 8``), 2026-12-25, 77 minutes. Lines are cut at 200
characters and notes are left out. The crossings entry was widened after this run (``345f67f``), and
``--only crossings`` then passed 10 of 10 items::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 38 s
    PASS  placement    4 of 4 items passed, 42 s
    PASS  structure    7 of 7 items passed, 55 s
    PASS  design       14 of 14 items passed, 60 s
    PASS  grid         7 of 7 items passed, 84 s
    PASS  equiv        6 of 6 items passed, 181 s
    FAIL  crossings    8 of 10 items passed, 186 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_reset.channel_ring_rst_n[2] (clk_ring) to scan_out[16] (clk_core). Mend the design, or list them (drafts in /var/cache/jamun-crd/b
            fail other/u_channel*.scan_out: u_reset.channel_ring_rst_n[3]: matches no crossing that an earlier entry has not taken; see crossings/crossings.tsv (an input that the SDC times as synchronous 
    PASS  bench        16 of 16 items passed, 211 s
    PASS  rtl          6 of 6 items passed, 450 s
    PASS  parasitics   3 of 3 items passed, 653 s
    PASS  electrical   13 of 13 items passed, 654 s
    OPEN  slack        35 of 36 items passed, 658 s
            fail setup/func/SS: -0.001116 ns (at least 0), u_channel1/eg_valid to u_merge1.g_skid.u_skid.entry[347]$_DFFE_PP_/D; 1 of 49889 endpoints miss, by 0.001116 ns in all [open: setup -1.1 ps at SS
    PASS  corners      11 of 11 items passed, 666 s
    PASS  coverage     3 of 3 items passed, 682 s
    PASS  gatesim      24 of 24 items passed, 705 s
    PASS  power        4 of 4 items passed, 860 s
    PASS  macros       15 of 15 items passed, 944 s
    PASS  ir           2 of 2 items passed, 1117 s
    PASS  lvs          7 of 7 items passed, 1264 s
    PASS  mutants      2 of 2 items passed, 3365 s
    PASS  drc          3 of 3 items passed, 3550 s
    PASS  routing      5 of 5 items passed, 3778 s
    PASS  exceptions   3 of 3 items passed, 3788 s
    PASS  clocks       13 of 13 items passed, 3788 s
    PASS  constrained  19 of 19 items passed, 3789 s
    PASS  sdc          21 of 21 items passed, 3793 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail crd_channel: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_host_gbps=67.23 bench_latency_cycles=14 synth_cells=77022 die_area_um2=1.2613e+05 core_area_um2=1.2535e+05 cell_area_um2=14666 wire_length_um=9.7382e+05 power_mw=64.972 period_ns=0.952 
    SIGNOFF FAIL jamun_crd (not signed off): 26 passed; failed: crossings, levels; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Channel, layout r22, ``make routed-channel`` at commit ``eb9b40b`` (``signoff run signoff/crd_channel.toml
--only slack,electrical,routing,macros,grid -j 4``), 2026-12-25, with the channel's slack row in
``signoff/pending``. Lines are cut at 200 characters::

    PASS  grid         7 of 7 items passed, 55 s
    PASS  macros       7 of 7 items passed, 83 s
    PASS  electrical   13 of 13 items passed, 842 s
    OPEN  slack        35 of 36 items passed, 843 s
            fail setup/func/SS: -0.003623 ns (at least 0), eg_ready to u_egress.out_entry[67]$_DFFE_PP_/D; 3 of 43688 endpoints miss, by 0.005873 ns in all
    PASS  routing      5 of 5 items passed, 992 s
    figures: wire_length_um=1.0249e+06 period_ns=0.952 setup_slack_ns=-0.003623 hold_slack_ns=0.010032
    SIGNOFF PARTIAL crd_channel (not signed off): 4 passed; open: slack; not run: lock, design, bench, ...

Top, layout r23a, ``signoff run signoff/jamun_crd.toml --only slack,electrical -j 4`` at commit ``eb9b40b``,
2026-12-25, with r21's slack row still in ``signoff/pending``::

    PASS  electrical   13 of 13 items passed, 508 s
    OPEN  slack        35 of 36 items passed, 509 s
            fail setup/func/SS: -0.001116 ns (at least 0), u_channel1/eg_valid to u_merge1.g_skid.u_skid.entry[347]$_DFFE_PP_/D; 1 of 49889 endpoints miss, by 0.001116 ns in all
    figures: period_ns=0.952 setup_slack_ns=-0.001116 hold_slack_ns=0.006204
    SIGNOFF PARTIAL jamun_crd (not signed off): 1 passed; open: slack; not run: lock, design, bench, ...

Channel, layout r20, whole run with ``--record`` at commit ``8b983d9``
(``signoff run signoff/crd_channel.toml --record -j 8``), 2026-12-25. Lines are cut at 200 characters and
notes are left out; the mutants check noted four survivors, of which the channel bench at its own ports
later caught one (``tb/README.rst``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 37 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  grid         7 of 7 items passed, 48 s
    PASS  macros       7 of 7 items passed, 57 s
    PASS  design       14 of 14 items passed, 63 s
    PASS  structure    7 of 7 items passed, 63 s
    PASS  crossings    8 of 8 items passed, 156 s
    PASS  bench        16 of 16 items passed, 173 s
    PASS  coverage     3 of 3 items passed, 208 s
    PASS  lvs          7 of 7 items passed, 388 s
    PASS  equiv        6 of 6 items passed, 402 s
    PASS  parasitics   3 of 3 items passed, 425 s
    PASS  electrical   13 of 13 items passed, 425 s
    PASS  slack        36 of 36 items passed, 428 s
    PASS  corners      11 of 11 items passed, 428 s
    PASS  rtl          7 of 7 items passed, 1057 s
    PASS  power        4 of 4 items passed, 1169 s
    PASS  ir           2 of 2 items passed, 1363 s
    PASS  routing      5 of 5 items passed, 1448 s
    PASS  drc          3 of 3 items passed, 1528 s
    PASS  gatesim      24 of 24 items passed, 1595 s
    PASS  mutants      2 of 2 items passed, 1826 s
    PASS  exceptions   3 of 3 items passed, 5235 s
    PASS  clocks       13 of 13 items passed, 5236 s
    PASS  constrained  19 of 19 items passed, 5236 s
    PASS  sdc          21 of 21 items passed, 5240 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_host_gbps=67.23 bench_latency_cycles=14 synth_cells=99872 die_area_um2=23829 core_area_um2=23467 cell_area_um2=17459 wire_length_um=1.0172e+06 power_mw=93.756 period_ns=0.952 setup_slac
    SIGNOFF PASS crd_channel: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top, layout r21, whole run with ``--record`` at commit ``e2bcaf1``
(``signoff run signoff/jamun_crd.toml --record -j 8``), 2026-12-25. Lines are cut at 200 characters and
notes are left out. ``ir`` and ``levels`` failed only on pending rows that had nothing left to hold (the
drop read 0.61% on VDD and 0.87% on VSS, and the channel had passed its whole run); the run had read the
pending list before those rows were taken out, so the list as committed leaves ``slack`` as its one open
check::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 45 s
    PASS  placement    4 of 4 items passed, 51 s
    PASS  structure    7 of 7 items passed, 62 s
    PASS  design       14 of 14 items passed, 69 s
    PASS  grid         7 of 7 items passed, 101 s
    PASS  crossings    10 of 10 items passed, 220 s
    PASS  bench        16 of 16 items passed, 259 s
    PASS  equiv        6 of 6 items passed, 266 s
    PASS  coverage     3 of 3 items passed, 495 s
    PASS  rtl          6 of 6 items passed, 508 s
    PASS  parasitics   3 of 3 items passed, 925 s
    PASS  electrical   13 of 13 items passed, 926 s
    PASS  gatesim      24 of 24 items passed, 931 s
    OPEN  slack        33 of 36 items passed, 933 s
            fail min_period/func/SS: -0.001822 ns (at least 0), u_channel0/clk_core; 4 of 4 endpoints miss, by 0.007288 ns in all [open: setup met (+0.5 ps); the channel view's minimum period 953.8 ps is 
            fail hold/func/FF: -0.002562 ns (at least 0), cpl0_header[39] to u_west0.u_skid.entry[524]$_DFFE_PP_/D; 3 of 49882 endpoints miss, by 0.006492 ns in all [open: setup met (+0.5 ps); the channel
            fail hold/shift/FF: -0.002475 ns (at least 0), cpl0_header[39] to u_west0.u_skid.entry[524]$_DFFE_PP_/D; 3 of 49879 endpoints miss, by 0.006231 ns in all [open: setup met (+0.5 ps); the channe
    PASS  power        4 of 4 items passed, 933 s
    PASS  corners      11 of 11 items passed, 935 s
    PASS  macros       15 of 15 items passed, 1027 s
    FAIL  ir           2 of 3 items passed, 1258 s
            fail pending/*: nothing fails under the pending row jamun_crd:ir: remove the row
    PASS  lvs          7 of 7 items passed, 1758 s
    PASS  mutants      2 of 2 items passed, 3362 s
    PASS  drc          3 of 3 items passed, 4385 s
    PASS  exceptions   3 of 3 items passed, 5313 s
    PASS  clocks       13 of 13 items passed, 5314 s
    PASS  constrained  19 of 19 items passed, 5314 s
    PASS  sdc          21 of 21 items passed, 5320 s
    PASS  routing      5 of 5 items passed, 5661 s
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row jamun_crd:levels: remove the row
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_host_gbps=67.23 bench_latency_cycles=14 synth_cells=77022 die_area_um2=1.2613e+05 core_area_um2=1.2535e+05 cell_area_um2=14568 wire_length_um=9.4318e+05 power_mw=440.24 period_ns=0.952 
    SIGNOFF FAIL jamun_crd (not signed off): 26 passed; failed: ir, levels; open: slack; not applicable: frozen, antenna, rebuilt, faults, record
