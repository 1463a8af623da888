Run r24: the shift window in the flow alone, port nets held in the routed repair
================================================================================

Why
---

CI at ``4907d85`` failed after 6,261 s, both check groups side by side, in the channel's early sign-off run:

::

    FAIL  sdc          20 of 21 items passed, 278 s
            fail read/shift: clk_ring: set a source latency on the clock, not on a pin or port

The channel's shift constraints gave the port ``clk_ring`` a source latency from -20 to +60 ps, the window that
closes the paths between the channel's two trees for the top's skew (run r22). Everything else in that CI run
passed, and its layouts were the same as this build's byte for byte (``final.def`` and ``final.v`` of both
levels; the SPEF files differ only in their date line), so make rebuilds r22 and r23a from committed files.

Two other misses stood open: the channel's setup at -3.6 ps (r22, behind ``eg_ready``) and the top's at -1.1 ps
(r23a, ``u_channel1/eg_valid`` into ``u_merge1``'s skid buffer).

Constraints
-----------

A second scan clock on ``clk_ring`` with the window as its source latency was tried first, on the placed channel
of r22 with sign-off's early run: the ``sdc`` check then failed on that clock, ``no [[timing.clock]] gives its
period_ns`` and ``uncertainty_ns``, since the specification names only ``clk_scan`` in shift. Sign-off's shift
constraints therefore take both pins in phase again, as before r22, and the window stands in
``constraints/crd_channel.shift_window.sdc``, which the layout flow reads after the shift constraints in every
stage that times both modes (``read_modes`` in ``flow/scenes.tcl``). On the r22 layout the flow's worst shift
slacks read the same with the window read this way (hold +10.06 ps at FF, +31.44 ps at SS). The top's flat
timing check still judges the paths between the trees as built.

The tree stage's result was the same database as r22's, byte for byte. Global routing's repair read the shift
mode's budgets a little differently, and from there the layout is new: its setup slack after hold repair was
+1.1 ps (r22: 0.0 ps), detailed routing took 513 s (r22: 1,737 s), and the routed channel started the repair at
-17.9 ps (r22: -28.5 ps), in the flow's timer on sign-off's extraction.

Channel, routed repair
----------------------

Three repairs of the same routed channel, all at eight threads (layout tool's reading):

====  =======  =======================================  ==========================  ===========
Run   Commit   Repair                                   Rounds, setup (ps)          Slew misses
====  =======  =======================================  ==========================  ===========
r24a  deefb96  as r22, with the clock skew step         -51.0, -50.9, -50.9, -50.9  0
r24b  99532e7  port nets held in slew and setup repair  +0.17, -0.48, +0.18, +0.12  3
r24   124753a  and output port drivers made stronger    +0.23 (met in round 1)      0
====  =======  =======================================  ==========================  ===========

r24a: the first round's slew repair, with its 10% margin, found 15 violations and split output port nets with
BUFx2 cells far from their drivers, and shrank the drivers. ``dn_out1_beat[226]``: its driver ``output3367``, a
BUFx3 at (91.7, 79.7) um, became a BUFx2, and a new BUFx2 at (92.0, 32.4) um took the pin 32 um further on, with
133.7 ps of delay. The worst slack went from -17.9 to -64 ps before setup repair had started, and setup repair,
which holds every port cell, could not win it back. The skew step put delay cells on 38 clock pins in round 2
and took none of this back.

r24b: slew and setup repair in the rounds now hold every port net, and setup repair may resize the cells at the
ports; hold repair still holds those cells, so that none becomes a delay cell. Setup met to within 0.5 ps, and
three output pins stayed over the 320 ps slew limit on their held nets: ``eg_beat[126]`` 433 ps, driven by a
BUFx2 117 um from its pin, ``eg_beat[272]`` 359 ps and ``dn_out1_beat[418]`` 325 ps.

r24: after each round's last slew repair, the driver of every output over the slew margin steps up in its own
family and threshold voltage (24 steps in all). The first round met: setup +0.23 ps, hold +11.33 ps, no slew
miss, and the repair stopped there (325 s). The clock skew step did not run, since it starts in round 2.
Design area 20,098 um2 (r22: 20,158 um2). Repeating the stage at ``4a43a53``, whose only change is when the skew
step may run, gave the same ``final.def`` byte for byte.

Sign-off, ``--only slack,electrical,clocks`` at ``124753a`` (stopped during the constraint audit, which the
whole run repeats):

::

    PASS  electrical   13 of 13 items passed, 604 s
    FAIL  slack        36 of 37 items passed, 605 s
            fail pending/*: nothing fails under the pending row crd_channel:slack: remove the row

The worst setup is +2.5 ps at SS (``core_rst_n`` into ``u_xbar.g_input[3].u_hold.read_select[3]``), hold +11.3 ps
at FF; shift setup +4.2 ns. The pending row ``crd_channel:slack`` was removed.

Channel, whole sign-off
-----------------------

``signoff run signoff/crd_channel.toml -j 4 --record`` on the layouts built at ``4a43a53``, 93 minutes:
``SIGNOFF PASS crd_channel: 27 passed``, among them the constraint audit (``sdc``, ``constrained``,
``exceptions``), ``slack`` (setup +2.5 ps at SS, hold +11.3 ps at FF), ``clocks``, ``electrical``, ``drc``,
``lvs``, ``ir`` (0.114% on VDD, 0.109% on VSS), ``power`` (93.8 mW), ``gatesim``, ``rtl``, ``equiv`` and
``mutants``. Its lines are in ``runs/signoff_excerpts.rst`` and its figures in ``runs/signoff.csv``.

Port buffers
------------

The channel's port buffers stand where timing-driven placement left them, not at their pins: in r22 and in r24
alike, 2,266 of the channel's 5,396 port connections reach a cell more than 20 um from the pin, and 1,552 more than
40 um, up to 127 um (``st_beat[384]``; counted from ``final.def``). The port net then carries the long wire,
which repair must leave alone, and the cell at the port cannot be moved in the routed repair. This is why the
last misses of r22 and r24a sat on port paths. Placing each port cell beside its pin is left open.

Top
---

r24a-top, on the channel of r24 at ``124753a``: the routed repair went from -207.7 ps through -78.3, -9.5 and
-62.0 to -21.9 ps after four rounds (layout tool's reading). Round 2 followed the round at -78 ps and put delay
cells on 521 clock pins; hold repair then added 420 cells and 2,559 nets were routed again. The worst end was
``u_channel1/eg_valid`` into ``u_merge1.g_skid.u_skid.entry[529]``, through two INVx1 cells that drive 15 fF
each.

r24-top, at ``4a43a53``: the skew step runs only after a round within 10 ps of meeting setup, and the repair may
take six rounds. The channel's repair at this commit gave the same ``final.def`` as at ``124753a``. The top's
rounds, from the same routed database:

=====  ==========  =========  ===========
Round  Setup (ps)  Hold (ps)  Slew misses
=====  ==========  =========  ===========
1      -78.32      4.06       4
2      -15.67      3.94       1
3      -18.33      4.64       40
4      -26.53      4.84       19
5      -24.83      5.30       3
6      -10.22      5.22       0
=====  ==========  =========  ===========

No round came within 10 ps before the last, so no clock edge moved. The worst ends are two of ``u_merge1``'s skid
entries from ``u_channel1/eg_valid`` (-10.2 and -9.9 ps) and a cluster of ``u_request_gen.u_inflight.destination
[*][217]`` within 1.7 ps; the skid entries' outgoing paths have 370 to 500 ps to spare.

A third variant, tried in a scratch folder on the same routed top (eight threads): clock edges from round 2 on,
but on the 32 worst ends of a round at most. Round 2 took 32 delay cells, and its detailed routing then swung
between 24 and 65 violations through more than 200 iterations over 30 minutes; it was stopped there, and no
result of it is used.

Flat timing (``make signoff-flat-timing``, ``r24 at 4a43a53``): func setup -8.78 ps at SS
(``u_channel1/u_egress.eg_valid`` into ``u_merge1.g_skid.u_skid.entry[957]``), hold +4.71 ps at FF; shift setup
+4.31 ns at SS, hold +5.26 ps at FF; no loaded driver lacks parasitics. The clock tree check, the hold tally
(4.03%) and the SLVT share passed.

The top's setup miss stays in ``signoff/pending``. Its repair does not converge: from round to round the worst end
moves by 3 to 60 ps as each round's new cells are placed and their nets routed again.

Top, whole sign-off
-------------------

``signoff run signoff/jamun_crd.toml -j 8 --record`` at ``59f2759`` on the layouts built at ``4a43a53``,
72 minutes: ``SIGNOFF OPEN jamun_crd (not signed off): 28 passed; open: slack``. Setup misses at SS by 9.4 ps on
12 of 49,889 endpoints, 26.4 ps in all: ``u_merge1.g_skid.u_skid.entry[957]`` and ``[422]`` from ``u_channel1``
(-9.4 and -9.0 ps), and ten of ``u_request_gen.u_inflight.destination[*][217]`` within 1.7 ps. Hold +4.7 ps at
FF. ``levels`` passed, since the channel's whole run passed on the same GDS; the top counted the channels' power
again: 440.6 mW, drop 0.61% on VDD and 0.87% on VSS. The goals passed (67.23 GB/s, 14 cycles on the final netlist
in ``gatesim``), as did DRC, LVS, ``mutants``, ``crossings`` and the constraint audit.

Hand-off check (``make handoff-check`` on r24) failed, as on r22 and r23a, on shift setup at SS, where the
hand-off's flat reading and sign-off's reading through the channel's view differ by 12.0 ps on a path with 4.4 ns
of slack (tolerance 10 ps). Functional setup at SS read -1.6 ps in the hand-off (the request generator's
cluster) against sign-off's -9.4 ps (+7.8 ps, inside the tolerance), and hold at FF 5.3 against 4.8 ps.

The top's ``clk_ring`` tree reached each channel's ring registers 25 to 54 ps after its core registers (means at SS in
the functional flat sessions; r23a: -17 to +2 ps), and in shift both trees take the scan clock. That is inside the window of -20 to +60 ps that the channel's layout closes, and flat
hold in ``shift`` passed (+5.3 ps at FF), but with less room than before.
