r04: scan port budgets in the functional mode
=============================================

With the enable fixed, the worst top paths ran from the channels' scan outputs to the top's
``scan_out`` pins on the north edge. Each chain of a channel leaves from the channel's north edge, so
channel 3's chains cross three channels to reach the pins, and the functional constraints gave the
outside 476 ps of the cycle on those pins. Channel 3's chains missed by up to 124 ps. The chains end on
ring node flops in one of the four, which also made them crossings bounded at one clk_core period.

The chains carry nothing in the functional mode, so their top ports now give the outside a tenth of the
cycle (95 ps) there; the shift mode times them against the scan clock. Sign-off's early check refuses an
external delay of 0 on a timed port, which was our first try. The channel keeps half the cycle on its
scan ports, as on all its other ports. The timing paths are in ``tools/log_excerpts/r04_scan_ports.txt``.

=================  ==============  ===============
Top                Before (r04)    After (r05)
=================  ==============  ===============
Setup WNS          -123.5 ps       -108.0 ps
Setup TNS          -1,972.9 ps     -193.4 ps
=================  ==============  ===============

The remaining misses of r05 were a combinational ready path of the flow-development netlist from
``wr0_ready`` through the merge chain into channel 3, which the real RTL does not have.

Sign-off's early run (constraints, exceptions, unconstrained paths and taps, both modes, ideal clocks)
then passed on both levels, given port entries in the channel's configuration that state its budgets
(input and output 0.48 ns, ring ports 2.0 ns, shift mode 5.0 ns, driver BUFx4_ASAP7_75t_R, 4 fF), and
entries at the top for the scan ports and a driver for the clock and reset pins:

::

  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
        note: timed by set_max_delay alone, with no port budget: core_rst_n, ring_rst_n
  PASS  sdc          21 of 21 items passed
  SIGNOFF PARTIAL jamun_crd (not signed off): 5 passed

Those configuration entries are not in the repository yet; the run used a copy outside it.
