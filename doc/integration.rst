Jamun-CRD integration notes
===========================

Jamun-CRD is delivered as one hard block, ``jamun_crd``, with its four channel partitions inside. Its ports, registers and behaviour are given in the Jamun-CRD interface, and its design, floorplan and clocking in the Jamun-CRD plan.

Each figure below names the run that made it. Run r28 built the present channel layout at ``192e99c`` and run r29 the present top at ``6ce36a3``. Release 1.1 is run r30 at ``0fc10c0``, which rebuilt both byte for byte. Release 1.0 is run r26 at ``8c5dbe9``, whose top had its write data pins interleaved by bit.

Views
-----

The Makefile builds every view from a clean checkout.

=========  ==============================================================================
View       Contents
=========  ==============================================================================
GDS        the top merged with the four channels
LEF        outline, pins and obstructions of the whole block
Liberty    slow (SS, 0.63 V, 100 C), fast (FF, 0.77 V, 0 C) and typical (TT, 0.7 V, 25 C)
netlist    Verilog of the top and of ``crd_channel``, scan chains stitched
SPEF       the top and the channel, from the kit's one set of extraction rules
SDC        ``func`` and ``shift``, one file per mode
=========  ==============================================================================

The kit's SRAM views are typical only. Our constraints derate their delays by 10% either way at every corner, but every path through an SRAM remains an estimate. The README states whether the block has signed off.

Outline and pins
----------------

The outline is 289.98 x 434.97 um, 1.5 times as tall as it is wide, derived from the synthesized areas in the Jamun-CRD plan, section Outline. It is fixed at RTL freeze, and until then the LEF is the reference. The block routes M1 to M7 and carries its supply on M8 and M9, so no chip wire can cross it.

=======  ===================================================================  ==========
Edge     Pins, north to south or west to east                                 Layers
=======  ===================================================================  ==========
west     ``cpl0`` to ``cpl3``, each beside its own channel                      M4, M6
east     ``rq0`` to ``rq3``, then ``wr0`` to ``wr3``, below the SRAM stack     M4, M6
north    ring, clocks, resets and scan, ``clk_core`` at the centre              M5
south    none
=======  ===================================================================  ==========

Pins alternate between the two layers of their edge, and a bus runs from bit 0 at the north or west end. The order along each edge is this:

- West, north to south beside each channel ``h`` (101 um): ``cpl{h}_valid``, ``cpl{h}_ready``, the 96 header bits and the 512 data bits.
- East, north to south in the 283 um below the request generator's SRAM stack (y = 291.5 down to 8.2 um): ``rq0`` to ``rq3``, each port's valid, ready and 128 header bits together, then ``wr0`` to ``wr3``, each port's valid, ready, 128 header bits and 512 data bits together.
- North, west to east in the middle 129 um: ``ring_in_valid``, ``ring_in_data``, ``ring_rst_n``, ``clk_ring``, ``core_rst_n``, ``scan_en``, ``clk_core`` at the centre, ``scan_in``, ``scan_out``, ``ring_out_valid`` and ``ring_out_data``.

The four write ports carry the same data in lockstep from one register.

The ingress pipelines of the switch belong beside the west edge, and the egress queues may sit across the die, which is what the port budgets below assume.

Supply
------

VDD and VSS come in on M8 (horizontal) and M9 (vertical) straps, 2.0 um wide, one of each rail every 10 um. The block expects a feed point on each rail every 30 um in both directions, about 126 per rail over the outline (9 x 14). The whole static drop limit of 2% per rail (0.5% in a channel and 1.5% at the top) is taken from those feed points down, so the chip's drop above them needs its own budget.

The bumps that sign-off's drop analysis feeds from (``signoff/jamun_crd.toml``, written by ``scripts/bump_sources.py`` from the top's DEF) stand on the M9 straps every 30 um in both directions: VDD at x = 8.04 + 30 i um, VSS at x = 3.04 + 30 i um (i = 0 to 9), and both rails at y = 15.531 + 30 j um (j = 0 to 13), 140 feed points per rail.

Sign-off's power from the sustained workload (``+test=workload``, its switching activity without cell delays, so glitches are left out) was 442.2 mW for the block at TT (run r28), 0.63 A per rail at 0.7 V, of which each channel took 93.8 mW in its own run. Sign-off's power cannot give the power of shift, since its simulation holds the scan inputs. An estimate stands in (``make handoff-shift-power``, ``flow/shift_power.tcl``, run on r29's hand-off in run r30): a standard timer reads the hand-off at TT with the shift constraints, every register's output changing on half of the 10 ns shift cycles as random patterns do, and carries that activity through the logic. It gives 95.5 mW for the block, 0.14 A per rail, of which each channel takes 20.2 to 20.7 mW; with every register held it gives 38.6 mW, of which 20.7 mW are the SRAMs, whose views charge their clock pins on every cycle whether enabled or not. Glitches are not counted. The drop in shift was not analysed; since the static drop grows linearly with the currents and every channel and the top draw under a quarter of their functional power in shift, it is expected under a quarter of the functional drop, but no analysis shows it. The static drop was 0.114% on VDD and 0.109% on VSS inside a channel (r28, against its 0.5% share) and 0.61% and 0.87% at the top with the channels' current (r28, against 1.5%).

Each channel is a hardened partition whose supply pins are its own M6 straps, which the top's M7 straps cross and join by vias. In the channel's LEF each strap is written as a row of 5 um pins on the same metal, cut midway between the top's M7 straps, so that every M7 via lands inside one piece. The metal and the vias are the same as with whole straps. The drop analysis puts a block's current at the centre of each of its pin shapes, so whole straps fed each channel's 135 mA in on its centre line, where the top read 2.5% on VDD and 3.2% on VSS (r19), while the pieces spread it along the straps as the channel's M5 straps take it out (0.61% and 0.87%, r21). To compare, the top's grid was built with the whole-strap LEF and with the pieces, and the two via sets were listed and compared one by one: both had the same 325,463 vias at the same places. The LEF of the pieces is the abstract that the block is signed off with.

Clocks and port budgets
-----------------------

=========  ==================================  ========  ===============
Clock      Pins                                Period    Setup / hold
=========  ==================================  ========  ===============
clk_core   ``clk_core``                        0.952 ns  30 / 8 ps
clk_ring   ``clk_ring``, asynchronous          4.0 ns    120 / 8 ps
clk_scan   ``clk_core`` and ``clk_ring``       10 ns     120 / 8 ps
=========  ==================================  ========  ===============

The block's insertion delay is at most 650 ps, so that its port registers are clocked together with the stations outside. Port delays count from the clock's mean arrival at the top's own registers, which is 386.1 ps at SS and 241.0 ps at FF on ``clk_core``, and 428.2 ps and 269.4 ps on ``clk_ring`` (run r29, flat timing). The registers behind each interface lie within 30 ps of that mean at the top and 15 ps in the channel. At the top's tree stage of r29 every port register lay within 7 ps of its clock's mean. ``doc/clock_schedule.rst`` gives the insertion delay and skew of each partition and of the block, the scheduled offset of each check bank's ``wclk`` with its measured arrival, and these means; it is generated from the flat timing of the layouts it names. The hand-off constraints (``make handoff``) write each budget against a named reference register, with the mean at each corner as a comment.

==========================================  =============  ============
Ports                                       Inside block   Left outside
==========================================  =============  ============
``cpl*`` inputs, ``cpl*_ready`` output      522 ps         430 ps
``rq*``, ``wr*`` outputs, their ready       472 ps         480 ps
``ring_in*``, ``ring_out*`` on clk_ring     2.4 ns         1.6 ns
every data and scan port in ``shift``       6 ns           4 ns
==========================================  =============  ============

The two clocks have no phase relation. Every crossing between them is inside the block, in the ring nodes.

Resets
------

Both resets are active low and may be asserted and released at any time, asynchronously to both clocks. Every register resets synchronously, so both clocks must run while either reset is asserted.

- ``core_rst_n`` lasts at least 32 ``clk_core`` cycles and ``ring_rst_n`` at least 8 ``clk_ring`` cycles.
- For a joint reset, which also returns the tag epoch to 0, ``ring_rst_n`` must fall at least 4 ``clk_ring`` cycles before ``core_rst_n`` rises.
- Each reset acts through a synchronizer, so the ready outputs fall within 5 ``clk_core`` cycles after ``core_rst_n`` falls and rise at most 6 ``clk_core`` cycles after it rises. A beat taken between the fall of ``core_rst_n`` and the fall of its ready is lost with the rest of the core state.
- Words on ``ring_in`` are taken from 4 ``clk_ring`` cycles after ``ring_rst_n`` rises.

Scan
----

There are 20 chains. ``scan_in[3:0]`` to ``scan_in[15:12]`` run through channels 0 to 3, four chains each, and ``scan_in[19:16]`` through the top, with ``scan_out`` on the same bits. In shift the chip's clock controller drives a 10 ns scan clock on both clock pins, ``scan_en`` is high and both resets are held high. A chain that passes from the ``clk_core`` tree to the ``clk_ring`` tree has a lockup latch there. SRAM enables are forced off while ``scan_en`` is high, so shifting leaves the memories as they were. Capture is not timed by the block's constraints.

In ``shift`` every data and scan port is timed against ``clk_scan`` with 4 ns of the 10 ns period left outside on each side, so ``scan_in`` must settle within 6 ns of the scan clock's edge at the block and ``scan_out`` is valid 6 ns after it at the latest; flat timing of r29 left 4.53 ns of setup slack in shift. In ``func`` the scan ports shift nothing and only settle within the cycle: 95 ps are left outside on each side. The chains are up to 5,369 flops long, so one load takes 5,369 scan clocks (53.7 us at 10 ns). Both clock pins take the scan clock; the top's ``clk_ring`` tree may reach the channels from 20 ps before to 60 ps after ``clk_core``, the window that the channels' layout closes.

Known limits and open items
---------------------------

- Paths through the SRAMs are estimates, since the kit's SRAM views are typical only.
- Shift-mode power is an estimate of our own at TT (above), and its drop was not analysed.
- ``make handoff-check`` reads the top back from the hand-off views in a standard timer and compares it with sign-off, on the paths that the top's sign-off times: those through a channel's pins and those of the top's own logic. A path from a channel's register to a register of the same channel is left to the channel's own run and to the flat timing check. On the views of r29 every judged figure agrees within 1.5 ps of the top's sign-off, on the same worst paths (``runs/r29_signoff.rst``). Until r24 it read both levels' parasitics reduced, which read the top's long wires short; it reads them in full since r25. Read flat over every path, the worst functional setup path at SS lies inside a channel at +2.8 ps; the check shows that figure and does not judge it.
- About 40% of each channel's port connections reach a cell more than 20 um from the pin (r24, the same channel layout as r25), so much of each port's wire sits on the port net.

Software bring-up
-----------------

All programming goes over the register ring.

#. Read ``ID`` of nodes 0 to 4.
#. Write every window of every host through ``WIN_STAGE0`` to ``WIN_STAGE3`` and ``WIN_WRITE``, with the valid bit clear on the unused ones. The window table is a memory, so after power-up its contents, valid bits included, are undefined.
#. Write ``CPL_TIMEOUT`` to cover the switch's completion timeout, in units of 256 ``clk_core`` cycles (243.8 ns).
#. Set ``CTRL`` bit 0 (run).
#. Push each descriptor through ``DESC_STAGE0`` to ``DESC_STAGE3`` and ``DESC_PUSH``. A response with its error bit set means the queue was full, and the push must be repeated later.
#. Poll ``DONE_COUNT``, and read ``REJECT_COUNT``, ``LAST_REJECT``, ``UNSUCCESS_COUNT`` and ``POISON_COUNT`` to see how each descriptor ended.

After every core reset, power-up included, no read leaves until ``CPL_TIMEOUT`` has passed (``STATUS`` bit 16). Descriptors can be pushed meanwhile.

Rules for software
------------------

- The ring master keeps one request outstanding and sends the next only after the response.
- Queued descriptors are unordered in memory. A descriptor that reads another's destination or writes its source is queued only after ``DONE_COUNT`` has counted the first.
- ``CPL_TIMEOUT`` sets both the read quarantine after a core reset and the time that a slot cools after an unsuccessful completion. It must not be set below the switch's completion timeout while a read may still be outstanding. Writing 0 ends a running quarantine at once, and is safe only when no read from before the reset can still be answered.
- A core reset empties the queue and returns ``CTRL``, ``CPL_TIMEOUT``, ``EGRESS_WAIT`` and the counters to their reset values. The windows stay. Software writes ``CPL_TIMEOUT`` and ``CTRL`` again and queues its descriptors anew.
- A window written while descriptors are queued affects only descriptors translated after the write.
- The switch must answer every read, with an unsuccessful completion within ``CPL_TIMEOUT`` if the read times out.
- The full rate of 67 GB/s per host holds when the switch answers each host's reads in request order, at any latency up to about 448 cycles. To keep host 3 clear of host 1 on the shared lane, ``cpl3_ready`` may stay low for 5 to 11 cycles, at most once every 512 cycles, while the hosts' latencies settle.
- Completions sent out of request order cost rate: 7 to 24% in the testbench's out-of-order runs, and up to about three quarters when the switch groups many reads by channel. This is an open miss of the requirements.
