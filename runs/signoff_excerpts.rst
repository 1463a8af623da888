Sign-off report excerpts
========================

Channel, layout r20, whole run with ``--record`` at commit ``8b983d9``
(``signoff run signoff/crd_channel.toml --record -j 8``), 2026-12-25. Lines are cut at 200 characters and
notes are left out; the mutants check noted four survivors (listed in the README)::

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

Top, layout r19, at commit ``acf6fbe``: ``signoff run signoff/jamun_crd.toml --only`` with every check but
sdc, exceptions, constrained and record, ``-j 4 --out build/signoff/jamun_crd_r19``. The run was killed by
the kernel for want of memory after ``power`` (19.5 GB, beside a second run of the constraint audit that
was started next to it and then stopped); lvs failed only on its pending row, which is gone::

    signoff 1.6d: jamun_crd (block, asap7); logs in /var/cache/jamun-crd/build/signoff/jamun_crd_r19
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 54 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 63 s
    PASS  design       14 of 14 items passed, 83 s
    PASS  placement    4 of 4 items passed, 142 s
    PASS  crossings    10 of 10 items passed, 152 s
    PASS  equiv        6 of 6 items passed, 195 s
    PASS  grid         7 of 7 items passed, 311 s
    PASS  bench        16 of 16 items passed, 762 s
    PASS  rtl          6 of 6 items passed, 793 s
    PASS  parasitics   3 of 3 items passed, 965 s
    OPEN  electrical   7 of 13 items passed, 967 s
            fail slew/func/SS: 460 pins over; worst u_channel2/eg_beat[185] 0.7351 ns (at most 0.32), wire53670/A 0.7351 ns (at most 0.32) [open: 316 pins over the 0.32 ns slew limit at SS, worst on chann
            fail slew/func/TT: 292 pins over; worst u_channel2/eg_beat[185] 0.6941 ns (at most 0.32), wire53670/A 0.6941 ns (at most 0.32) [open: 316 pins over the 0.32 ns slew limit at SS, worst on chann
            fail slew/func/FF: 278 pins over; worst u_channel2/eg_beat[185] 0.6723 ns (at most 0.32), wire53670/A 0.6723 ns (at most 0.32) [open: 316 pins over the 0.32 ns slew limit at SS, worst on chann
            fail slew/shift/SS: 460 pins over; worst u_channel2/eg_beat[185] 0.7351 ns (at most 0.32), wire53670/A 0.7351 ns (at most 0.32) [open: 316 pins over the 0.32 ns slew limit at SS, worst on chan
            fail slew/shift/TT: 292 pins over; worst u_channel2/eg_beat[185] 0.6941 ns (at most 0.32), wire53670/A 0.6941 ns (at most 0.32) [open: 316 pins over the 0.32 ns slew limit at SS, worst on chan
            fail slew/shift/FF: 278 pins over; worst u_channel2/eg_beat[185] 0.6723 ns (at most 0.32), wire53670/A 0.6723 ns (at most 0.32) [open: 316 pins over the 0.32 ns slew limit at SS, worst on chan
    OPEN  slack        34 of 36 items passed, 972 s
            fail setup/func/SS: -0.01992 ns (at least 0), u_channel1/eg_beat[185] to u_merge1.g_skid.u_skid.entry[720]$_DFFE_PP_/D; 4 of 49889 endpoints miss, by 0.05789 ns in all [open: setup -48.1 ps at
            fail min_period/func/SS: -0.02626 ns (at least 0), u_channel0/clk_core; 4 of 4 endpoints miss, by 0.105 ns in all [open: setup -48.1 ps at SS on 643 endpoints, worst from u_west0.unsuccess_slo
    PASS  corners      11 of 11 items passed, 977 s
    PASS  coverage     3 of 3 items passed, 1058 s
    PASS  macros       15 of 15 items passed, 1214 s
    FAIL  lvs          7 of 8 items passed, 1505 s
            fail pending/*: nothing fails under the pending row jamun_crd:lvs: remove the row
    PASS  power        4 of 4 items passed, 1767 s

The checks that the killed run had not reached, at the same commit
(``--only routing,ir,drc,gatesim,mutants -j 4 --out build/signoff/jamun_crd_r19b``)::

    FAIL  routing      5 of 6 items passed, 1737 s
            fail pending/*: nothing fails under the pending row jamun_crd:routing: remove the row
    OPEN  ir           0 of 2 items passed, 2330 s
            fail drop/VDD: 2.5239 % (at most 1.5), 17.7 mV at u_channel0 (129.942, 377.692)
            fail drop/VSS: 3.1597 % (at most 1.5), 22.1 mV at u_channel0 (129.942, 378.388)
    PASS  gatesim      24 of 24 items passed, 2417 s
    PASS  mutants      2 of 2 items passed, 5036 s
    FAIL  drc          3 of 4 items passed, 6104 s
            fail pending/*: nothing fails under the pending row jamun_crd:drc: remove the row
            note: the deck ran on 256 of the die's 1276 windows; --seed draws others

Own checks on the routed levels (``make -k signoff-own`` at ``acf6fbe``; ``build/checks/``)::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS  (ps)
    func   slow       -43.65      -878.66      -1.33        -1.33  setup FAIL, hold FAIL
    func   fast       183.49         0.00      -7.62       -18.23  hold FAIL
    shift  slow      4460.16         0.00      -1.62        -1.62  hold FAIL
    shift  fast      4715.97         0.00     -10.26      -187.63  hold FAIL
    func slow parasitics: Found 1603 unannotated drivers. Found 0 partially unannotated drivers.
         -43.65  u_east.u_buffer.out_data[682]$_DFFE_PP_ -> wr1_header[42] (output port clocked by clk_core)
         -37.44  u_channel1/u_egress.eg_valid$_SDFFE_PP0P_ -> u_merge1.g_skid.u_skid.entry[438]$_DFFE_PP_

    clock tree, clk_core at SS (after the schedule fix to scripts/clock_tree_check.py):
      insertion delay 359.2 to 456.0 ps, limit 650  PASS
      jamun_crd      20359 pins, mean   399.5 ps, skew   35.3 ps, limit 60  PASS
      u_channel0     21398 pins, mean   380.2 ps, skew   49.5 ps, limit 60  PASS
      block         105951 pins, skew   60.2 ps, limit 120  PASS
      scheduled u_channel0/u_accumulator.g_sram[8].u_sram.u_macro/wclk: arrival 456.0 ps, offset +75.9, planned +70.0, tolerance 20  PASS

    hold cells:   jamun_crd 5.53%, crd_channel 4.73%, block 4.87% of cell area (limit 6%)  PASS
    SLVT share:   jamun_crd 6.5%, crd_channel 13.9%, block 12.6% of cells (limit 32%)      PASS
