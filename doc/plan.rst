Jamun-CRD plan
==============

Jamun-CRD is the collective reduction DMA of a multi-host PCIe Gen5 switch. It reads one buffer from four hosts, adds the four copies in FP32 and writes the sum back to all four. The block is built in ASAP7 at 1.05 GHz as a top (``jamun_crd``) and four copies of one hardened channel partition (``crd_channel``, instances ``u_channel0`` to ``u_channel3``). Ports, registers, formats and the outcome wherever requests meet are given in the Jamun-CRD interface and are not repeated here.

Data flow
---------

A chunk is 256 B of the buffer, sent as four 64 B beats. We follow one chunk through the block.

#. The request generator pops a descriptor and translates it once for each host through the window table. The four translated destination bases wait in a 16-entry in-flight descriptor table until the descriptor's last write has left. For chunk ``n`` it picks channel ``n mod 4`` and a free slot there, sends the channel an allocation (slot, descriptor entry, chunk index) and queues one 256 B read for every host. Host ``h`` has its reads held back by ``4h`` cycles, so hosts of equal latency answer for four consecutive chunks, which sit in four different channels. Host 3's hold-back follows the hosts' latencies, as Throughput describes.
#. Each west station takes completion beats into a two-entry skid buffer with a registered ready, so it takes one beat in every cycle. It checks the header and the epoch and places each beat by its own completion alone.
#. The station hands its beats to the crossbar slice of its own channel. The slice keeps beats for that channel and passes the rest north or south on two lanes in each direction, on lane ``host[0]``. Every lane input is a two-entry skid buffer, so a hop costs one cycle and never halves the rate. Beside each of the five inputs a three-beat hold queue takes beats bound for the channel itself off the lane at once, so through traffic passes them while they wait for the accumulator.

We added the hold queues after the first simulation of the whole design (review finding 26). Station ``h`` reaches channel ``c`` after ``1 + |h - c|`` cycles, so no request stagger lets the four hosts' four-beat bursts land back to back at every channel, and each overlap cost a west port a cycle for good (51.8 GB/s). With three-beat queues the workload reaches 67.2 GB/s. Two beats were not enough with equal host latencies (63.3 GB/s). The queues cost about 8,300 registers a channel, 40% of its area, and the outline grew with them.
#. The accumulator adds the beat into entry ``{slot, beat}``. Its 128 entries of 576 bits sit in nine 1R1W 128x64 SRAMs, eight for the data words and one for their eight check bytes. The first arrival at an entry is written without a read.
#. The chunk table holds a landing bit for every host and beat, and for every slot the landing count, generation, closed and poison flags, descriptor entry and chunk index. A chunk is closed after the W stage of its sixteenth landing.
#. The egress read takes a closed chunk's four beats into a four-beat egress buffer, in cycles without an accumulator read, corrects them and sends them east with their descriptor entry, chunk index and poison flag. A closed chunk that has waited ``EGRESS_WAIT`` cycles takes the read port ahead of updates. The slot is released when its fourth beat has left the channel.
#. The merge chain runs south through the east strip, one merge point beside each channel, each taking the stream from the north and its own channel in turn.
#. The east stations at the south end of the chain present every beat as one posted write on all four east ports, each with its host's address from the in-flight table. When a descriptor's last beat has been taken, its table entry is freed and ``DONE_COUNT`` follows in queue order.

The register ring runs on ``clk_ring`` from the north pins through node 0 in the top and nodes 1 to 4 in the channels. Node 0 assembles 128-bit descriptor and window entries in stage registers and writes both macros of a pair in one cycle, between request generator reads, because the macros have no write mask.

=======  ==============================  ====================================================
Level    Unit                            RTL
=======  ==============================  ====================================================
top      request generator               ``crd_request_gen``, ``crd_rg_*``
top      west station (four)             ``crd_west_station``
top      merge chain, east stations      ``crd_merge_point``, ``crd_east_stations``
top      resets, ring node 0, registers  ``crd_reset_ctrl``, ``crd_ring_node``, ``crd_top_regs``
channel  crossbar slice                  ``crd_xbar_slice``
channel  accumulator, FP32 lanes         ``crd_accumulator``, ``crd_fp32_add``
channel  chunk table, egress read        ``crd_chunk_table``, ``crd_egress``
channel  ring node, registers            ``crd_ring_node``, ``crd_channel_regs``
=======  ==============================  ====================================================

Accumulator pipeline
~~~~~~~~~~~~~~~~~~~~

=====  =====================================================================================
Stage  Work
=====  =====================================================================================
I      pick one of five inputs (station and four lanes) in turn, skipping one whose entry was picked in the previous cycle, and decide first arrival, forward or SRAM read
R      SRAM read data (218 ps clock to output, plus 10% for the typical-only view), correct eight words, select the forwarded sum, register
A1     FP32 align and add in 16 lanes
A2     normalize and round
W      encode eight words and write the SRAMs
H      hold the written word and its entry for one more cycle
=====  =====================================================================================

Two updates of one entry can never be picked in adjacent cycles. At distance 2 the later one takes the sum from the end of A2, at 3 from W and at 4 from H. From distance 5 on it reads the SRAM. H exists because a read at distance 4 is sampled on the same edge that writes the earlier sum, and the register file defines no result for that. Our SRAM model returns the old word there, so a missing forward shows up in simulation. An update that takes a forward does no SRAM read and counts no ECC error.

The lane count L is 16, one beat per cycle. Fewer lanes (one beat every 16/L cycles) are allowed if a channel does not fit, but only L = 16 is built, because a beat would then take several adder passes, which the forwarding distances do not cover.

Arithmetic
----------

- Every add is IEEE 754 binary32 with round to nearest even. Subnormal inputs and results are kept, and a NaN result is written as ``0x7FC00000``.
- A first arrival passes the adder with ``-0.0`` as its other operand, so every update has the same latency. ``x + -0.0 = x`` for every ``x``, while ``+0.0`` would turn four copies of ``-0.0`` into ``+0.0``.
- The order of the three adds is the order in which stage I picks the four hosts' updates, and it is free. All sixteen lanes of a beat share it, because they move as one update. The reference model and the testbench accept exactly the results of one of the 24 orders per beat.

SEC-DED code
------------

Every 64-bit word carries the extended Hamming (72,64) code. Seven checks sit at positions 2^k of the 72-bit word, the data bits fill the other positions from 3 to 71, and an eighth bit gives the parity of the whole word.

The Hamming part alone has distance 3, which corrects one error or detects two, but not both. "Symbolic Simulation Formally Verifies ECC" (S. C. Krishnan, H. Jariwala and G. Hasteer, Integrated System Design, 2002) calls its Hamming code distance-3 and both single-correcting and double-detecting in its introduction. We need distance 4 to correct one error and detect two at once, and the overall parity bit gives it. The decoder reads a zero syndrome with good parity as clean, bad parity as a single error (corrected and counted) and a nonzero syndrome with good parity as a double error (the beat is poisoned).

The proof follows the input classes of that article's section on the Reed-Solomon codec: code words, code words with exactly one error and code words with exactly two errors, for every data word and every error position. The fourth class (three or more errors) is left unconstrained, as there.

Clocks
------

=========  ==================================  ==========  ===============  =====
Clock      Pins                                Period      Setup / hold     Mode
=========  ==================================  ==========  ===============  =====
clk_core   ``clk_core``                        0.952 ns    30 / 8 ps        func
clk_ring   ``clk_ring``, asynchronous          4.0 ns      120 / 8 ps       func
clk_scan   ``clk_core`` and ``clk_ring``       10 ns       120 / 8 ps       shift
=========  ==================================  ==========  ===============  =====

- Clock gates (an ICG with its test enable on ``scan_en``, behind ``crd_clock_gate``) sit on every FP32 lane's stage registers and on the accumulator's select, R-stage register and SRAM read and write clocks.
- The two clocks meet only in the ring nodes, through a four-phase request and acknowledge, each synchronized by two flops, with the data held by the sender. Paths between the clocks are bounded to one ``clk_core`` period and have no hold check.
- Each reset enters one synchronizer in the top and reaches every destination through the same number of registers, so every partition leaves reset in the same cycle.
- The accumulator SRAM clock pins hang on the register tree. The skew schedule may move ``rclk`` early to give the R stage time. The data banks' write paths (about 525 ps) need no late ``wclk``. The check bank in the middle slice does: every slice encodes the check byte of its own words and sends it across up to four slices, and the routed channel read -47 ps there. Its ``wclk`` is scheduled 70 ps late (``constraints/skew_schedule.csv``), and hold repair pads its short write inputs.

Errors
------

The outcome of every host error is given in the Jamun-CRD interface, sections Completions and Errors from the hosts. The units that find them are these:

- West station. Malformed completions and beats of another epoch are dropped and counted. An unsuccessful completion makes one poisoned beat for every position that its Byte Count still covers, so the chunk still reaches sixteen landings.
- Channel. A beat for a slot that is not open, of another generation, or for a position that its host has already landed is dropped by the chunk table and counted in the channel's ``DROP_COUNT``.
- Request generator. A descriptor that breaks a rule is rejected before any read. A slot that took an unsuccessful completion cools for ``CPL_TIMEOUT`` after its release before reuse, because one generation bit protects only the next use.
- Accumulator. A double ECC error poisons the beat. Because every beat leaves as its own posted write with EP, a late error never follows a clean header.

Resets
------

The effect of each reset, alone and together, is given in the Jamun-CRD interface, section Resets. Every register has a synchronous reset or none, so that every register can be a scan flop (ASAP7's scan flops have no asynchronous reset). A core reset alone advances the two-bit epoch in the tag, and after every core reset no read is sent until ``CPL_TIMEOUT`` has passed. A ring reset alone clears the ring nodes and leaves the core registers and the DMA running.

The minimum lengths come from the longest chain that each reset must clear. The core reset must last until the ring side of every node has seen it and dropped its request, or a ring access that it met would run again after the reset.

=======================================================================  ===============
Core reset                                                               clk_core cycles
=======================================================================  ===============
two-flop synchronizer at the pin                                         2
distribution registers to the partitions                                 2
ring side: one ``clk_ring`` cycle to sample, two synchronizer flops,     17
one to drop its request (4 x 4 ns)
dropped request back through the core side's two flops                   2
total, against the minimum of 32                                         23
=======================================================================  ===============

=======================================================================  ===============
Ring reset                                                               clk_ring cycles
=======================================================================  ===============
two-flop synchronizer at the pin                                         2
distribution registers to node 0 and the channels                        2
node registers cleared                                                   1
seen by the core side's synchronizer, for the joint reset                1
total, against the minimum of 8                                          6
=======================================================================  ===============

Each term is counted in full, which is conservative, since the synchronizer and the distribution delay the end of a reset as much as its start. The ready outputs rise 5 ``clk_core`` cycles after ``core_rst_n`` rises (synchronizer, distribution and the skid buffer's ready register), within the 6 that the interface allows.

A joint reset clears the epoch only if the core side sees the ring reset before its own reset ends. The ring reset reaches the core side at most 3 ``clk_ring`` cycles and 3 ``clk_core`` cycles after its pin falls (15 ns), while the core reset can end as soon as 3 ``clk_core`` cycles after its pin rises (2.9 ns). So ``ring_rst_n`` must fall at least 12 ns before ``core_rst_n`` rises, which we round up to 4 ``clk_ring`` cycles.

Modes
-----

- ``func`` holds ``scan_en`` low by case analysis.
- ``shift`` holds ``scan_en`` high and both resets inactive, and the chip's clock controller drives the scan clock on both clock pins. SRAM read and write enables are forced off while ``scan_en`` is high, and every clock gate is open.
- There are 20 chains, four in each channel and four in the top. Where a chain passes from one clock tree to the other it has a lockup latch. Capture is not a timed mode.

Physical plan
-------------

Outline
~~~~~~~

The outline holds every cell and SRAM of both levels at 63% flat utilization. Synthesis gives 16,562 um2 per channel, with the crossbar hold queues, and 13,192 um2 at the top, SRAMs included in both, so the core needs (4 x 16,562 + 13,192) / 0.63 = 126,097 um2. With a height of 1.5 W this gives W = sqrt(126,097 / 1.5) = 289.9 um. We round W up to a whole site (0.054 um) and take H = 1.5 W, which is a whole number of rows (0.27 um), so the outline is 289.98 x 434.97 um (``flow/outline.tcl``, run r11). Over the core inside its two-row margin the flat utilization is 63.4%. This outline replaces the first estimate of 222 x 333 um. It is fixed at RTL freeze, and every figure below follows it.

The four channels stand in one column, channel 0 to the north, all in the same orientation. The column sits between a 12 um west strip and a 42 um east strip, with bands of 6.21 um to the north and south and gaps of 6.21 um between channels.

- The strips divide the top's logic by where it sits. At first synthesis (run r06) the west stations held 4,572 of the top's registers, and the request generator, merge chain, east stations and read request registers held 15,080, about 23% and 77%. The strips share their 54 um in about that ratio, 12 um (22%) and 42 um (78%). They were sized on the smaller outline of run r06, where the top ran at about the channels' density in them, and kept when the outline grew.
- A gap is 23 rows (6.21 um), within the 12 um allowed between partitions.
- The channel height is the largest even number of rows that leaves both bands at least 20 rows (5.4 um). The bands take the rest, 23 rows each.
- The column starts at x = 11.988 um, the site nearest to 12 um, so the east strip is 42.012 um wide.

=========================  =======================================================  =============
Figure                     Derivation                                               Value
=========================  =======================================================  =============
channel width              floor((289.98 - 12 - 42) / 0.054) x 0.054                235.98 um
channel height             floor((434.97 - 2 x 5.4 - 3 x 6.21) / 4 / 0.54) x 0.54   100.98 um
bands                      (434.97 - 4 x 100.98 - 3 x 6.21) / 2                     6.21 um
channel area               235.98 x 100.98                                          23,829 um2
accumulator SRAMs          9 x 8.36 x 33.6 um                                       2,528 um2
channel utilization        16,562 / 23,829                                          70%
cells outside the SRAMs    (16,562 - 2,477) / (23,829 - 2,528)                      66%
top area                   289.98 x 434.97 - 4 x 23,829                             30,816 um2
top utilization            13,192 / 30,816                                          43%
strips alone               13,192 / (54 x 434.97)                                   56%
=========================  =======================================================  =============

Synthesis counts each accumulator bank at the library's 275.2 um2 rather than its 8.36 x 33.6 um outline, so the channel's cells come to 16,562 - 2,477 = 14,085 um2. The top's four SRAMs count 2,064 um2 in the same way, which leaves 11,128 um2 of cells.

The channel column is the densest region. Placed with scan, repair and taps, a channel reaches 82% and meets setup, and its global route uses at most 66% of any layer with no overflowing edge (run r13). Clock tree and detailed routing figures are not in a run record yet.

A channel's data path is cut into nine bit slices across its width, (235.98 - 2 x 1) / 9 = 26.0 um each inside the 1 um pin keep-out at either end, with one accumulator bank in each. A data bit then runs north to south from its lane pins through the crossbar and the adder to its own bank. Data banks 0 to 3 take the western slices and 4 to 7 the eastern ones. The check bank (``g_sram[8]``), which every word's corrector reads, takes the middle slice.

- Each bank sits at the middle of its slice and halfway up the channel (y = 33.696 um), facing west with a 3 um pin keep-out and 1 um on its other sides.
- A bank's west edge is snapped to 0.108 + n x 0.432 um, on both the site grid and the M5 track grid. A bank half an M5 pitch off that grid left 500 end-of-line faults at its 24 nm wide M4 pins.
- The banks' west edges lie 25.92 um apart (26.35 um from bank 3 to the check bank), so the row runs from x = 11.34 to 227.49 um, with about 17.6 um between banks.

The east strip holds the merge chain, the request generator and the east stations at the chain's south end. The request generator's four SRAMs are stacked against the east edge in the north of the strip, the two 256x64 queue macros first and the two 128x64 window macros nearest the read request pins. The stack runs from the north band down to y = 295.49 um (two 42 um and two 21.6 um macros, 2 um apart), with the pins facing west into the strip. The west strip holds the four west stations, each beside its own channel. The north band holds ring node 0, the reset synchronizers and the north pins, and the south band the ring's return from channel 3. SRAMs stay in orientation N or FN, so that their pins stay on M4 at a vertical edge.

The gaps carry the straight lane hops on M3 and M5. Logic placed in a gap pulls its wires sideways over the channels, where the top has no horizontal track below M8, so every gap is covered by a soft placement blockage. The placer leaves the gaps empty, and repair can still put repeaters there for the few nets that cross the die (run r14). The bands north of channel 0 and south of channel 3 are held the same way over the channel column: each holds about 1,050 tie cells of the lanes that end there, and logic that the placer had put beside them left the router's last faults (run r19). The top's M5 and M6 power straps stop at the channels' row keep-out, 0.54 um from their edges, so that the wires to the edge pins have room (run r19). The top is placed at a density of 0.80, near the strips' own fill.

Pins
~~~~

Pins alternate between the two layers of their edge. Tracks are counted at 36 nm on M3, 48 nm on M4 and M5, and 64 nm on M6 and M7, along the whole edge unless a span is given. Each count matches the pins on that edge of the placed layout.

=====================  =====================================  ======  =======  ========  ======
Edge                   Pins                                   Count   Length   Tracks    Use
=====================  =====================================  ======  =======  ========  ======
channel north          4 lanes x 527, ring in 33, control 15  2,156   236 um   11,471    19%
channel south          4 lanes x 527, ring out 33             2,141   236 um   11,471    19%
channel data slice     4 lanes x 64 bits, north or south      256     26 um    1,263     20%
channel west           station beat 527                       527     101 um   3,680     14%
channel east           egress 537, allocation 26, free 6      569     101 um   3,680     15%
top west, per station  ``cpl{h}``, 610                        610     101 um   3,680     17%
top east               4 x 130 read request, 4 x 642 write    3,088   283 um   10,327    30%
top north              clocks, resets, ring, scan             111     290 um   6,041     2%
=====================  =====================================  ======  =======  ========  ======

Channel north and south edges use M3 and M5, their west and east edges M4 and M6. The top uses M4 and M6 on the west and east and only M5 on the north, where 111 pins need no second layer.

The channel's north and south pins follow the bit slices. A data slice holds bit k of all four north lanes (``dn_in0``, ``dn_in1``, ``up_out0``, ``up_out1``) side by side, for the 64 bits of its bank's word, so the crossbar's selects and the adder's operands meet without crossing the channel. Its M5 half is the channel's fullest layer, 128 pins on 541 tracks (24%). The middle slice holds the lane headers (13 bits a lane) with their valids and readies, the ring input and the control pins, 108 pins in all. Every south pin has the x and layer of its north partner (``dn_out0`` under ``dn_in0``, ``up_in0`` under ``up_out0``, ``ring_out`` under ``ring_in``), so every lane bit and ring bit crosses a gap straight.

The top's east pins sit in the 283 um between the SRAM stack's 4 um pin keep-out and 2 um above the south band. Read requests come first, ``rq0`` to ``rq3`` with each port's pins together, in the northern 48 um. The write ports follow in station order, ``wr0`` to ``wr3``, each port's valid, ready, header and data pins together in about 59 um. Half of the east pins land on M6, 1,544 on 4,426 tracks (35%), which makes this the tightest edge.

Routing cut
~~~~~~~~~~~

The crossbar lives in the channels because of the cut across the die's width. A top crossbar fed by stations spread along the west edge must carry four 525-bit buses across the middle (two each way) for non-blocking operation, about 2,100 wires, plus the egress.

- Over a channel the top has only M7, 289.98 / 0.064 = 4,530 tracks, of which the M7 straps (two of 0.544 um every 5 um) take about a quarter. A wire there can turn into the strips only through a gap. A 6.21 um gap gives 161 tracks on M2 (23 rows of seven), 129 on M4 and 97 on M6, about 390 in all.
- The strips' own vertical tracks are 1,500 on M3, 1,125 on M5 and 843 on M7 across their 54 um, about 3,470 at 100%, before their own cells, the power grid and the SRAM stack take their part.
- Inside the channels the four lanes run on the partition's M3 and M5, whose 11,471 tracks across 236 um leave them at 19%, and at 20% within a data slice. The top's part is a straight hop across each gap.
- The egress chain carries one bus of about 560 wires at every cut of the east strip. Beside and over the SRAMs only M5 and M7 are free, 875 + 656 = 1,531 tracks across 42 um, so the chain uses 37% there before the power grid takes its part.
- The write data leave one register in the east stations for four ports. With the ports in station order, the four pins of a bit lie one port's span (642 pins, 59 um) apart, so 512 nets of about 180 um run down the strip beside the egress chain. Across the write span the strip then carries about 560 chain wires, 512 data wires and the write headers on its vertical layers. At the flow's usual reserve of 20% of every layer for pin access and repair, the placed top's global route overflowed by 18,993 against 373 with the data pins interleaved by bit. The top's vertical layers (M3, M5 and M7) therefore keep back 10%, which took the overflow to 613 at the same stage (run r28).

At full rate every station sends a quarter of its beats to each channel, so the beats per cycle that cross gap k southbound are (k + 1)(3 - k) / 4, and as many cross northbound.

=========================  ======  ======  ======
Gap                        0-1     1-2     2-3
=========================  ======  ======  ======
beats per cycle each way   0.75    1.00    0.75
load on two lanes          37.5%   50%     37.5%
busiest single lane        75%     50%     75%
=========================  ======  ======  ======

The single-lane figure follows from lane ``host[0]``. All beats of station 0 going south across gap 0-1 are host 0's and take lane 0, and the same holds for station 3 going north across gap 2-3 on lane 1.

Power and IR drop
~~~~~~~~~~~~~~~~~

The static drop limit is 2% of 0.63 V per rail, 12.6 mV. It is split 0.5% (3.2 mV) inside a channel and 1.5% (9.5 mV) at the top, because the two add. The SRAM power is 36 x 3 mW for the accumulators, 2 x 2 mW for the descriptor queue and 2 x 1 mW for the window table, 114 mW in all. A channel's 27 mW of SRAM power over its 0.0238 mm2 alone is 1.1 W/mm2.

The rest of the power is an estimate for sizing the grid. It is replaced by the sign-off power figure from the sustained workload. The register and cell counts are those of synthesis with the crossbar hold queues.

=============  ==========================================================  =====
Part           Basis                                                       mW
=============  ==========================================================  =====
channel SRAMs  9 x 3 mW                                                    27
channel clock  21,474 registers x 1.1 fJ a cycle x 1.05 GHz                25
channel logic  99,979 cells x 15% toggling x 0.9 fJ x 1.05 GHz             14
channel        sum of the three above                                      66
top            6 mW of SRAMs, 11,128 um2 of cells at 2.8 mW/1,000 um2      37
block          4 x 66 + 37, about 0.48 A per rail                          301
=============  ==========================================================  =====

Measured by sign-off from the sustained workload on layout r25, and the same in the release run r26, which rebuilt it byte for byte: 93.8 mW per channel and 440.7 mW for the block, 0.63 A per rail, against the 66 mW and 301 mW estimated here; the drop was 0.114% on VDD and 0.109% on VSS inside a channel and 0.61% and 0.87% at the top.

The 1.1 fJ is the flop's own clock energy in the kit's tables (about 0.5 fJ a cycle) plus 1.5 fF of clock pin, wire and tree buffer per flop at 0.63 V (0.6 fJ). The 0.9 fJ is about 1 fF of pin and wire per output (0.4 fJ) plus 0.5 fJ of internal energy. The top's cells are taken at the channel's cell power density, (25 + 14) mW over 14,085 um2, or 2.8 mW per 1,000 um2. Counted like the channel instead, the top's own 20,422 registers and 76,527 cells (run r09) give 40 mW, about 1% more for the block. Over a channel the estimate gives 66 mW / 0.0238 mm2 = 2.8 W/mm2, or 4.4 uA/um2, and we size the whole grid for it.

Each rail gets a feed point every 30 um in both directions on its M9 straps. The top's M8 and M9 straps are 2.0 um wide, the widest that the kit allows, one per rail every 10 um, and its M7 straps of 0.544 um, one per rail every 5 um, land on the channels' M6 straps. Both levels have M5 straps of 0.12 um every 1.08 um and M6 straps of 0.288 um every 2.16 um. Every third M8 and M9 strap of a rail lies on a bump row or column, so one crossing in nine is a feed, and the two M8 straps between two feed rows pass their current to the fed M9 straps, a third of the way along their 30 um segments. We put all of it on the fed M9 strap, which is pessimistic. A strap segment fed at both ends drops I R / 8 when loaded evenly, and I R / 3 under two loads I at its thirds.

===================  ===============================================  =======  =======  ======
Segment              Current                                          R        Drop     Share
===================  ===============================================  =======  =======  ======
top M8, 30 um        4.4 uA/um2 x 10 x 30 um = 1.32 mA, even          6.0 ohm  0.99 mV  0.16%
top M9, 30 um        1.32 mA from each of two unfed M8 straps         6.0 ohm  2.64 mV  0.42%
top M7, 15 um        4.4 uA/um2 x 5 x 15 um = 0.33 mA, even           11 ohm   0.45 mV  0.07%
channel M6, 5 um     4.4 uA/um2 x 2.16 x 5 um = 0.048 mA, even        6.5 ohm  0.04 mV  0.01%
channel M5, 2.16 um  4.4 uA/um2 x 1.08 x 2.16 um = 0.010 mA, even     8.5 ohm  0.01 mV  <0.01%
===================  ===============================================  =======  =======  ======

Resistances are 0.4 ohm a square on M7 to M9 (the kit's value for M7 and the sign-off command's for M9, which we take for M8 too) and the kit's per-micron values on M5 and M6. With point feeds the top's straps come to 4.1 mV, 0.66% against 1.5%. With the first grid of the plan, M8 and M9 at 1.6 um every 15 um, they came to 6.0 mV (0.96%), and the routed top read 1.51% on VDD (run r17); the wider and denser M8 and M9 came from that (run r19).

The strap model leaves out the cell rails and the M5 and M6 straps of the strips, where the placed top found most of its drop. With the kit's usual pitches, which were this plan's first grid, the top read 4.9% on VDD even when fed over every M9 strap. Making one level about twice as dense helped little on its own (M8 and M9 at 15 um read 2.14%), so every level of the grid went to about twice its density (runs r07 and r08). The flow's grid then read 0.66% on VDD and 0.61% on VSS at the top (run r09, on the smaller outline of run r06, fed over every M9 strap and without the channels' current). From feed points 30 um apart, the routed top read 1.51% on VDD in run r17, but with the channels drawing nothing, since sign-off had no power figure for them yet. With each channel's recorded 94.4 mW (not the 66 mW estimated above) it read 2.52% on VDD and 3.16% on VSS at channel 0's supply (run r19), over the 1.5% share.

That figure came from the channel's view rather than from the grid. The drop analysis draws a block's current at the centre of each of its supply pin shapes, and the channel's pins were its 46 and 47 M6 straps, each the whole width of the channel, so all of a channel's 135 mA entered the top's grid along the channel's centre line. The M9 straps at x = 128 um then carried 20 to 26 mA at each bump, five times the mean. The channel's view now gives each strap in pieces of 5 um, cut midway between the top's M7 straps, which spreads the current along the strap as the channel's M5 straps deliver it. The metal is the same, and the top's grid came out with the same vias. Sign-off's drop script for r19, run again by hand with the pieces added to the channel's pin shapes, read 0.61% on VDD and 0.88% on VSS; the grid itself was not changed. Sign-off's whole run of the routed top on the new view read 0.61% on VDD and 0.87% on VSS, at the request generator's SRAMs in the north-east corner (run r21).

In the channel the M5 and M6 straps drop about 0.01%, so nearly all of the channel's drop is in the cell rails between M5 straps. The placed channel read 0.57% on VDD against its 0.5% share (run r09, on the smaller channel, by the flow's estimate). On this outline sign-off's drop analysis of the routed channel read 0.114% on VDD and 0.109% on VSS (run r25), within the share.

Hold buffers and threshold voltages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold buffers may take 6% of cell area, about 0.06 x 14,085 = 845 um2 in a channel and 0.06 x 11,128 = 668 um2 at the top.

===========================================  =================================  ========
Channel hold repair                          Basis                              um2
===========================================  =================================  ========
720 SRAM inputs with BUFx2 only              720 x 5 x 0.0729 um2               262
720 SRAM inputs with HB4xp67                 720 x 0.102 um2                    73
room left for scan shift and other paths     845 - 73                           772
===========================================  =================================  ========

The 720 driven inputs are 9 x (64 data, 7 + 7 address, 2 enables), and each needs 50 ps of hold at every corner, about five BUFx2 at the fast corner. The write masks are tied. The top's four SRAMs have 294 inputs, 30 um2 with HB4xp67. The tally runs from the first placement.

SLVT cells may make up 32% of the cells at most. The R stage (SRAM output, correction, forward select) needs LVT or faster cells, and SLVT is kept for the paths that still fail after LVT.

Clock tree
~~~~~~~~~~

- Insertion delay is at most 650 ps, to balance with the stations outside. The channel's own tree takes about 300 ps for its 62,000 cells (the sign-off command's notes give that for 52,000 ASAP7 cells in LVT with a BUFx12 tree on M5), which leaves about 350 ps for the top's path from the centre of the north edge to the four channel clock pins.
- Skew is at most 60 ps inside a partition and 120 ps across the block. The four channels are one hardened block, so the top must bring their clock pins within 120 - 60 = 60 ps of each other.
- Scheduled offsets are outside these limits. Each one stands in the skew schedule with its reason and its measured arrival, and must land within 20 ps of plan after routing.
- Port budgets count from each clock's mean register arrival, so the registers behind every interface are held near that mean at the slow corner, within 15 ps in the channel and within sign-off's 30 ps at the top. The tree script finds them by fan-out and fan-in from the ports, delays an early one on its own clock pin and stops on a late one. The channel's trees hold them within 10 ps without help. The top's tree of r28 put one west station register 25.2 ps late, the others within 5 ps.
- In ``shift`` the scan clock enters both clock pins of a channel, but the top brings them from two trees. Flat timing of r21 put each channel's ring registers from 4 ps before to 47 ps after its core registers (slow and fast corners, four channels). The layout flow closes every path between the channel's trees for ``clk_ring`` from 20 ps before to 60 ps after ``clk_core`` (``constraints/crd_channel.shift_window.sdc``, read after the shift constraints in every stage that times both modes), and the top must keep its channel pins inside that window, which flat hold in ``shift`` checks. Sign-off's shift constraints take the two pins in phase: its constraint check takes a source latency on a clock only, never on a port, and a second scan clock for the ring pin has no limit of its own in the specification.

Timing margins
~~~~~~~~~~~~~~

The layout tool repairs against its own timer. On the routed channel of r20, with the same parasitics as sign-off, that timer read the register paths within 1 ps of sign-off at both corners (worst setup +10.4 against +11.4 ps, worst hold +10.4 against +10.4 ps). Port paths read worse in setup, inputs by up to 5 ps and outputs by about 9 ps, because the tool derates the reference register's clock to its early value and credits part of it back. That difference stays on the safe side. With its own extraction the tool read 9% more capacitance, and its figures lay 7 to 27 ps below sign-off's (run r22).

===========================  =========  ==========  ==============================================
Margin                       Channel    Top         Basis
===========================  =========  ==========  ==============================================
setup, routed repair         15 ps      3 ps        channel: 1 ps of timer spread and the detours
                                                    that the router's clean-up gives the repair's
                                                    own nets; at 5 ps its rounds stalled at -14 ps
                                                    and then lost a reset net to a detour (r22).
                                                    Top: the layout tool's routed repair reads its
                                                    own extraction, 7 to 9% heavier than sign-off's,
                                                    so its figure is already on the safe side (r25)
hold, routed repair          8 ps       6 ps        1 ps of spread, and inside the channel hold
                                                    reads 4 to 6 ps worse in context than alone; at
                                                    the top the tool's hold reads about as sign-off's
hold, tree stage             15 ps      10 ps       kept from r18 to r21; what routing takes below
                                                    the routed margins is repaired there
===========================  =========  ==========  ==============================================

From its second round, and only after a round that came within 10 ps of meeting setup, the routed repair may move a register's capture edge where data repair has stalled: a register whose data arrives within 3 ps of its edge takes a BUFx2 on its own clock pin, if its outgoing paths keep 25 ps and every input with under 100 ps of setup keeps 35 ps of hold; otherwise the cell is taken out again (``flow/eco.tcl``, LAST ENDS BY CLOCK SKEW). On r22 the repair had stalled at -3.6 ps on registers behind ``eg_ready`` whose outgoing paths had 40 to 180 ps to spare. Each such register is a useful-skew offset of one cell, which the clock tree check counts in the partition's skew. On r24 the step never ran: the channel met in its first round, and the top came within 10 ps only in its sixth and last (``runs/r24_port_nets.rst``). The routed repair also holds every port net through slew and setup repair, lets setup repair resize the cells at the ports, and makes an output's driver stronger where its held net breaks the slew limit (r24).

At the top these rounds did not converge: over six rounds of r24 the worst end moved between -78 and -10 ps, because each round's repair read the nets it changed without their routed wires. The top is therefore repaired by the layout tool's own routed repair, which places and routes each of its rounds itself, extracts again and takes back a round that lost; it is called through a hook that the top's configuration names (``routed_repair_hook``, ``tools/routed_repair.tcl``), with the port cells and nets held. From r24's routed top it met in three rounds: setup +15.2 ps and hold +4.2 ps on sign-off's extractor (``runs/r25_routed_repair.rst``). The channel keeps the flow's rounds, which met in the first round on r24.

Budgets
-------

Latency
~~~~~~~

The bound is 20 ``clk_core`` cycles without contention. The worst case is station 3 to channel 0, whose egress passes the whole chain. These are planned figures until the latency run measures them.

==========================================  ======
Step                                        Cycles
==========================================  ======
west station skid buffer                    1
crossbar hops into channel 0                4
stage I                                     1
R, A1, A2, W                                4
close, egress read and correct              2
channel egress buffer                       1
merge chain to the east stations            3
east station register with header           1
total                                       17
==========================================  ======

Read and write ports
~~~~~~~~~~~~~~~~~~~~

A chunk has 16 landings in 16 cycles at full rate. Four are first arrivals and need no read, so the accumulator reads 12 times and the egress reads 4 times, 16 reads in 16 cycles (100%). Every landing writes once, 16 writes in 16 cycles (100%). Egress reads take the cycles of first arrivals, forwards and idle cycles, which is why the four channels' free read cycles must fall at different phases.

Slots and host latency
~~~~~~~~~~~~~~~~~~~~~~

A slot is held from its allocation to the release of its fourth beat. At one chunk every 16 cycles per channel, 32 slots cover 32 x 16 = 512 cycles.

=====================================================  ======
Slot time outside the host's read latency              Cycles
=====================================================  ======
reads of one chunk held back at hosts 1 to 3, at most   15
spread of the chunk's 16 landings                      16
west port to the channel's egress port                 13
longest wait for the read port (``EGRESS_WAIT``)       16
four egress beats                                      4
total                                                  64
=====================================================  ======

That leaves 512 - 64 = 448 cycles, about 427 ns at 1.05 GHz, of read latency that the hosts may have at full rate. The sustained workload stays below it.

Throughput
~~~~~~~~~~

A west or east port moves 64 B per cycle, 64 B x 1.05 GHz = 67.2 GB/s per host against a goal of 67 GB/s. The margin is 0.2 GB/s, one cycle in 336. The west ports, the channels' update rate, both SRAM ports and the east ports all run at 100%, with no spare cycle in steady state, so a cycle lost there is never made up.

Every channel takes one beat per cycle, exactly a quarter of the west ports' traffic, so each channel's arrivals must keep to that rate within what its hold queues can take. Stations 1 and 3 both send north on lane 1. Their bursts for channel 0 meet at channel 1's ``up_out1`` when host 3's beats come 13 to 15 cycles after host 1's, counted modulo the 16-cycle round in which the four channels start their chunks. The station, which has one skid buffer for all its beats, then holds back its beats for the other directions, and each meeting costs a west port a cycle. With fixed hold-backs of ``4h`` cycles the block moved 59.75 GB/s with host 3 five or seven cycles late and 63.61 GB/s with host 1 about ten cycles late (run r28). A sweep of the three hold-backs over 0 to 15 cycles, at equal latency and in request order, lost rate only in that range (run r29).

The request generator therefore keeps host 3 at 6 cycles after host 1, the middle of the safe range:

- Stations 1 and 3 report the channel and position of every data beat that they take. The alignment unit (``crd_rg_align``) reads each beat's phase as its arrival cycle, modulo 16, less 4 cycles per channel and 1 per position.
- Every 512 cycles, when host 1 and host 3 have both taken a data beat since the last decision and their last phases put host 3 outside 2 to 10 cycles after host 1, it moves host 3 later by the difference to 6 cycles, which is 5 to 11 cycles. An interval without beats from either host moves nothing.
- A host that answers from a backlog keeps its phase whatever its reads do, so station 3 refuses beats for that many cycles. Host 3's hold-back grows by the same amount, modulo 16, for the times when the host runs dry. Beats already taken are never held, so the latency bound is unchanged.
- 512 cycles exceed the read latency that full rate allows, so each measurement sees the reads that followed the last move. Each move costs host 3 its length once, and delays host 3's later beats by that much until it next runs dry. Near the latency budget that delay can hold a slot past its 512 cycles and stall an allocation, and from about 500 cycles of latency the unit acts on phases older than its last move and may move host 3 every second interval.
- A core reset sets the hold-back to 12 cycles and ends any pause.

With completions sent out of request order, a channel's arrivals run ahead of its rate by as much as the order lets them, the phases vary from beat to beat, and the block falls short. In the testbench's out-of-order runs a channel ran up to 16 beats ahead and the block moved 50.83 to 62.25 GB/s (run r29). The requirements bound the order only by the 32 open chunks of each channel: a switch that answered each 64 consecutive reads grouped by channel would send one channel 4 beats a cycle for 64 cycles, 192 beats ahead, and hold every host near a quarter of the rate while it lasts. That is an open miss of the requirements. A queue of about 32 beats shared by a channel's inputs holds the rate in a cycle model of the slice at the testbench's order (Design review, finding 30). It needs about 17,800 registers a channel in place of the hold queues' 8,300. At the hold queues' area per register (0.80 um2) that adds about 7,600 um2 to a channel, about 24,200 um2 of cells in its 23,829 um2 outline, so it is not built. A queue that covers every order the requirements allow grows with the open slots.

Verification
------------

- A transaction-level Python model (``model/crd_model.py``) gives the expected writes of every test case, accepting the free summation order.
- Two Murphi models run by ``make model``. ``chunk_protocol.m`` covers tags, generation, epoch, split, reordered, poisoned and unsuccessful completions, close, release, cooling, quarantine and core reset with 2 hosts, 2 slots and 2 beats. ``accumulator_pipeline.m`` covers the pipeline cycle by cycle with 3 hosts, 2 slots and 2 beats and forwarding at distances 1 to 5, where host ``h`` adds 2^h modulo 16 instead of an FP32 value. Neither model has the crossbar, the merge chain, ECC, descriptors or the ring.
- A formal proof of the SEC-DED encoder and decoder over the three input classes above (``formal/secded.sby``, on smtbmc with z3). Its fault task runs the same proof on a broken decoder and must fail.
- The top-level testbench, written from the interface, checks every write against the model. Its runs, named by ``+test=``, are ``workload`` (``FIGURE host_gbps``), ``latency`` (``FIGURE latency_cycles``), ``reorder_split``, ``errors``, ``faults``, ``backpressure``, ``distance``, ``ring``, ``resets``, ``reset_sweep`` the ``rate_*`` runs, which judge the rate with hosts of unequal latency and with completions out of order, and ``phase_sparse``, which checks each move of host 3 against the phases on light traffic. The Design review names the run that covers each of its findings.
- Sign-off runs the installed command on the channel and on the top. Its bench holds at most twelve runs, so the top's sign-off takes ``rate_skew5``, ``rate_skew7``, ``rate_late1`` and ``phase_sparse`` as an extra bench, which counts for coverage and mutants. Our own scripts add flat timing across the hierarchy, a scan shift simulation through every chain and a four-state simulation in which no control output is unknown after reset.
- Results stand in ``runs/``. This plan records none of them, and its figures are estimates until a run replaces them.
