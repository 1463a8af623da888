Sign-off report excerpts
========================

Channel, full run at commit ``21859f2`` (``signoff run signoff/crd_channel.toml -j 4 --out build/signoff/crd_channel``)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 45 s
    PASS  size         2 of 2 items passed, 54 s
    PASS  grid         7 of 7 items passed, 60 s
    PASS  design       14 of 14 items passed, 60 s
    PASS  structure    7 of 7 items passed, 70 s
    PASS  macros       7 of 7 items passed, 448 s
    PASS  equiv        6 of 6 items passed, 453 s
    PASS  lvs          7 of 7 items passed, 468 s
    FAIL  crossings    6 of 7 items passed, 1006 s
            fail qualified/u_ring_node.hold_addr: scan_out[2] takes u_ring_node.hold_wdata with no select, enable or clock gate that follows from a listed synchroniser out of clk_ring (data that is only f
    PASS  parasitics   3 of 3 items passed, 1515 s
    FAIL  electrical   6 of 13 items passed, 1515 s
            fail slew/func/SS: 47 pins over; worst _162921_/A2 0.3984 ns (at most 0.32), _162921_/A3 0.3984 ns (at most 0.32)
            fail slew/func/TT: 6 pins over; worst _162921_/A2 0.3446 ns (at most 0.32), _162921_/A3 0.3446 ns (at most 0.32)
            fail slew/func/FF: 3 pins over; worst _162921_/A2 0.3224 ns (at most 0.32), _162921_/A3 0.3224 ns (at most 0.32)
            fail slew/shift/SS: 47 pins over; worst _162921_/A2 0.3984 ns (at most 0.32), _162921_/A3 0.3984 ns (at most 0.32)
            fail slew/shift/TT: 6 pins over; worst _162921_/A2 0.3446 ns (at most 0.32), _162921_/A3 0.3446 ns (at most 0.32)
            fail slew/shift/FF: 3 pins over; worst _162921_/A2 0.3224 ns (at most 0.32), _162921_/A3 0.3224 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: up_out1_ready
    PASS  slack        36 of 36 items passed, 1520 s
    PASS  corners      11 of 11 items passed, 1520 s
    PASS  power        4 of 4 items passed, 1577 s
    PASS  rtl          7 of 7 items passed, 1583 s
    PASS  bench        16 of 16 items passed, 1748 s
    PASS  ir           2 of 2 items passed, 1836 s
    PASS  coverage     3 of 3 items passed, 1994 s
    PASS  routing      5 of 5 items passed, 2817 s
    PASS  drc          3 of 3 items passed, 3472 s
    PASS  gatesim      24 of 24 items passed, 3665 s
    PASS  mutants      2 of 2 items passed, 4325 s
    ERROR sdc          0 of 1 items passed, 5169 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/jamun-crd/build/signoff/crd_channel/timing/func/SS/audit.log
    ERROR exceptions   0 of 1 items passed, 5169 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/jamun-crd/build/signoff/crd_channel/timing/func/SS/audit.log
    ERROR clocks       0 of 1 items passed, 5169 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/jamun-crd/build/signoff/crd_channel/timing/func/SS/audit.log
    ERROR constrained  0 of 1 items passed, 5169 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/jamun-crd/build/signoff/crd_channel/timing/func/SS/audit.log
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for crd_channel: run once with --record, and commit it
    figures: bench_host_gbps=67.23 bench_latency_cycles=14 synth_cells=99872 die_area_um2=23829 core_area_um2=23467 cell_area_um2=17422 wire_length_um=9.6132e+05 power_mw=93.572 period_ns=0.952 setup_slac
    SIGNOFF FAIL crd_channel (not signed off): 21 passed; failed: crossings, clocks, electrical, sdc, constrained, exceptions, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Top, checks run on the r17 layout at commit ``89bf717`` (``signoff run signoff/jamun_crd.toml --only structure,crossings,placement,grid,routing,slack,electrical,clocks,power,ir,parasitics -j 4``), which ended with::

    PASS  placement    4 of 4 items passed, 66 s
    PASS  structure    7 of 7 items passed, 74 s
    PASS  crossings    10 of 10 items passed, 141 s
    PASS  grid         7 of 7 items passed, 377 s
    PASS  parasitics   3 of 3 items passed, 628 s
    FAIL  electrical   7 of 13 items passed, 628 s
            fail slew/func/SS: 316 pins over; worst u_channel3/eg_beat[121] 0.5851 ns (at most 0.32), wire49057/A 0.5851 ns (at most 0.32)
            fail slew/func/TT: 202 pins over; worst u_channel3/eg_beat[121] 0.5486 ns (at most 0.32), wire49057/A 0.5486 ns (at most 0.32)
            fail slew/func/FF: 178 pins over; worst u_channel3/eg_beat[121] 0.5293 ns (at most 0.32), wire49057/A 0.5293 ns (at most 0.32)
            fail slew/shift/SS: 316 pins over; worst u_channel3/eg_beat[121] 0.5851 ns (at most 0.32), wire49057/A 0.5851 ns (at most 0.32)
            fail slew/shift/TT: 202 pins over; worst u_channel3/eg_beat[121] 0.5486 ns (at most 0.32), wire49057/A 0.5486 ns (at most 0.32)
            fail slew/shift/FF: 178 pins over; worst u_channel3/eg_beat[121] 0.5293 ns (at most 0.32), wire49057/A 0.5293 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed, 629 s
            fail setup/func/SS: -0.048119 ns (at least 0), u_west0.unsuccess_slot[6]$_DFF_P_/QN to u_request_gen.u_slots.g_channel[2].g_slot[21].free_bit$_DFFE_PP_/D; 643 of 49825 endpoints miss, by 4.483
    PASS  power        4 of 4 items passed, 964 s
    FAIL  ir           1 of 2 items passed, 1309 s
            fail drop/VDD: 1.5106 % (at most 1.5), 10.6 mV at u_request_gen.u_window_high.u_macro (281.06, 329.904)
    FAIL  routing      3 of 40 items passed, 1550 s
            fail rules/Corner_Spacing/M2: 7 in /var/cache/jamun-crd/build/signoff/jamun_crd_layout/routing/violations.txt: _002606_ and cpl1_data[313] at 1.179 276.309 um, _032633_ and net775 at 5.895 283
            fail rules/Corner_Spacing/M3: 8 in /var/cache/jamun-crd/build/signoff/jamun_crd_layout/routing/violations.txt: _032636_ and _077023_ at 11.043 282.897 um, _054200_ and net33032 at 10.467 306.2
            fail rules/Corner_Spacing/M4: 7 in /var/cache/jamun-crd/build/signoff/jamun_crd_layout/routing/violations.txt: VDD and cpl1_data[208] at 3.247 274.605 um, VDD and cpl1_data[274] at 7.566 286.4
            fail rules/Corner_Spacing/M5: 44 in /var/cache/jamun-crd/build/signoff/jamun_crd_layout/routing/violations.txt: VDD and _039734_ at 131.754 428.875 um, VDD and net27364 at 118.794 428.875 um, 
            (8 more lines follow in the log; 37 of the 40 routing items failed)
    PASS  clocks       13 of 13 items passed, 4034 s
    SIGNOFF FAIL jamun_crd (not signed off): 7 passed; failed: routing, ir, slack, electrical
