Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and worked only from the requirements and the plan. They worked concrete cases through it and reported only faults they could show. A second pass over the plan added five more cases. Every finding below changed the plan or the specification, except where the fix column says why not. No requirement was eased.

The last column names the test, proof or flow run that covers the finding. Testbench runs are named by their ``+test=`` plusarg. An entry marked "open" has no covering run yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - An update issued four cycles after another update of the same entry samples the SRAM on the edge that writes the earlier sum, so it reads the old word and one host's value is lost while the chunk still closes.
     - serious
     - Stage H holds the written word one more cycle and forwards it at distance 4. The SRAM model returns the old word on a same-edge read and write of one address, so a missing forward fails in simulation.
     - pipeline model (distances 1 to 5); testbench run ``test=distance``; SRAM model behaviour
   * - 2
     - With equal host latency every channel has its free read cycles in the same phase, so egress beats of all four channels meet the merge chain together and about one read per period must steal an update cycle (63 instead of 67 GB/s).
     - serious
     - Four-beat egress buffer per channel and a request order staggered by channel.
     - testbench run ``test=workload`` (``FIGURE host_gbps``); run r12, egress buffer occupancy and read-port use (``+test=workload +egress_stats``)
   * - 3
     - A popped descriptor's queue entry can be rewritten long before its chunks close, and translating again at the east ports needs a window read every cycle.
     - serious
     - In-flight descriptor table of 16 entries with the translated destination bases, freed when the descriptor's last beat has left.
     - testbench run ``test=faults`` (one-chunk descriptors fill the table, queue entry rewritten after its pop)
   * - 4
     - A single register with a registered ready takes a beat only every other cycle, so a port runs at half rate.
     - serious
     - Every stage with a registered ready is a two-entry skid buffer.
     - testbench run ``test=workload`` (every west port takes a beat in every cycle of the steady window); ``test=backpressure`` (one-cycle stalls)
   * - 5
     - A poisoned first 128 B completion with Byte Count 256 was to make error beats for the whole chunk, which closes it and frees the tag while the second completion is still on its way.
     - serious
     - A poisoned completion with data places only its own beats, as poisoned beats. Only an unsuccessful status covers the rest of the Byte Count.
     - protocol model; testbench run ``test=errors``
   * - 6
     - After a core reset alone, a completion from before the reset can match the tag of a new read and land in the new chunk.
     - serious
     - Two-bit epoch in the tag, advanced by a core reset alone and cleared by a joint reset, plus the read quarantine after every core reset (second review, case 2).
     - protocol model; testbench run ``test=resets``
   * - 7
     - The slot was released when the channel sent its beats, so a beat held by east back-pressure could leave with the header of the slot's next chunk.
     - serious
     - Allocation messages carry the descriptor entry and chunk index to the channel, every egress beat carries them, and the slot is released when its fourth beat has left the channel.
     - testbench run ``test=backpressure`` (a stall of at least 40 cycles with slots reused; every header checked)
   * - 8
     - With one 256 B write per chunk, a double ECC error on beat 3 is found after beat 0 and the header have left, so bad data leaves unmarked.
     - serious
     - Every beat leaves as its own 64 B posted write with EP set when that beat is poisoned.
     - testbench run ``test=errors`` (double error injected on beat 3)
   * - 9
     - The channel's content does not fit its footprint at the planned density.
     - serious
     - Per-host queues dropped in favour of the lane skid buffers. The channels run at about 70% and the top's strips at about 40%, for 63% flat. The outline follows the synthesized areas at RTL freeze.
     - runs r11 (placed channel: utilization, legalization and slack before and after), r13 (bit slices, global route), r15 (routed channel, repair on the routed layout), r18 (the routed channel's slack moves by over 100 ps between layouts that differ in no critical path, at 85% of its free area) and r20 (the channel signed off)
   * - 10
     - With the east stations at mid-height, one cut of the east strip carries four buses and runs out of tracks.
     - serious
     - The merge chain runs south through the east strip, one merge point beside each channel, with the east stations at its southern end.
     - runs r14 and r16: the top's global routes, with the east strip's congestion by height from ``scripts/congestion_map.py``; run r19: the top routed without router faults
   * - 11
     - The SRAM power density alone uses most of the IR share over a channel.
     - serious
     - The bump pitch and strap widths are derived from a power estimate, the drop is split 0.5% in a channel and 1.5% at the top, and the top's IR is checked at the trial placement.
     - sign-off's ``ir`` at the channel (passes, 0.09% in r18) and at the top from bump points every 30 um on each rail (``scripts/bump_sources.py``): 2.52% on VDD and 3.16% on VSS with the channels' recorded power (r19), where the analysis drew each channel's current on its centre line; run r21, with the channel's supply pins in pieces, passes at 0.61% on VDD and 0.87% on VSS; the trial-placement estimates are in runs r07 to r09
   * - 12
     - Hold repair on the 720 SRAM inputs per channel and on the scan chains exceeds 6% of cell area with buffers alone.
     - serious
     - Hold repair may use the HB delay cells and the SRAM clock pins hang on the register tree. Only the check bank's ``wclk`` is scheduled late (70 ps), for the check bytes that cross the channel.
     - ``make signoff-hold`` (``scripts/hold_tally.py``) on the routed levels of r20 and r21: 4.13% in the channel, 2.99% at the top, 3.93% in all
   * - 13
     - A first arrival added to +0.0 turns -0.0 into +0.0.
     - minor
     - The first arrival's other operand is -0.0.
     - adder unit test (``x + -0 = x``); testbench run ``test=reorder_split``
   * - 14
     - Closing a chunk at the issue of its sixteenth update lets an egress read overtake an earlier update's write.
     - minor
     - The chunk closes after the write of its sixteenth landing.
     - pipeline model
   * - 15
     - The Lower Address check fails on a 64 B aligned buffer answered at a 128 B boundary.
     - minor
     - Sources and destinations must be 256 B aligned; other descriptors are rejected.
     - testbench run ``test=faults`` (reject code 1)
   * - 16
     - A 32-bit ring write into a 64-bit SRAM word without write masks destroys the rest of the word.
     - minor
     - Ring node 0 stages a full 128-bit entry and writes both macros of the pair in one cycle.
     - testbench runs ``test=faults`` and ``test=ring`` (window read back)
   * - 17
     - An update that takes a forward still read the never-written SRAM word, and its random check bits poisoned the chunk.
     - minor
     - An update that takes a forward does no SRAM read, and ECC errors count only when SRAM data is selected.
     - testbench run ``test=distance`` (ECC counters stay 0)
   * - 18
     - A core reset cleared a ring response's data while the ring side still saw the acknowledge.
     - minor
     - Only the request and acknowledge are reset. Data registers load when a handshake starts, and a ring access that meets a core reset answers with an error.
     - testbench run ``test=resets`` (reset swept over a ring access)
   * - 19
     - The height stack left no room south of channel 3 for the ring's return.
     - minor
     - A south band of about 6 um.
     - floorplan check
   * - 20
     - Lane loads and strip track counts were misstated.
     - minor
     - Figures corrected. The conclusion stands.
     - none needed

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - The west port has no first-beat marker, so a core reset in the middle of a completion shifts the beat count and every later four-beat completion lands rotated, giving a wrong sum without an error.
     - serious
     - The switch repeats the header on every beat. A beat starts a new completion after reset, when the header differs from the previous beat's, or when the previous completion's beats are all taken.
     - protocol model; testbench run ``test=resets`` (core reset after two beats of a completion)
   * - 22
     - A joint reset clears the epoch, and four resets alone wrap it, so a completion from before the reset can match a new read's tag.
     - serious
     - After every core reset no read is issued until ``CPL_TIMEOUT`` has passed.
     - protocol model; testbench run ``test=resets`` (joint reset, then an old completion)
   * - 23
     - A bare count of finished descriptors reports a younger descriptor's finish as the older one's.
     - serious
     - ``DONE_COUNT`` advances in queue order.
     - testbench run ``test=faults`` (descriptors finishing out of order)
   * - 24
     - Nothing says whether a descriptor sees an earlier descriptor's writes.
     - minor
     - Queued descriptors are unordered in memory. Software waits for ``DONE_COUNT`` before queueing a dependent descriptor. The model and testbench follow the same rule.
     - specification; reference model
   * - 25
     - One generation bit protects only the next use of a slot, so after an unsuccessful completion a late real completion can land two uses later.
     - serious
     - A slot that took an unsuccessful completion cools for ``CPL_TIMEOUT`` after its release before reuse.
     - protocol model; testbench run ``test=resets`` (slot reuse with a late completion in flight)

Findings from the first simulation of the whole design
------------------------------------------------------

The sustained workload showed a fault of the architecture, so the change that answers it is reviewed here like the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26
     - A lane hop takes one cycle, so station ``h`` reaches channel ``c`` after ``1 + |h - c|`` cycles. With every host sending four-beat bursts to the channels in turn and each accumulator taking exactly one beat a cycle, no request stagger lets the four hosts' bursts land back to back at every channel. The two-entry lane buffers have no spare room, and a beat waiting for its own accumulator blocks through traffic behind it, so every overlap costs a west port a cycle for good (51.8 GB/s measured, 56.6 with burst-finishing arbitration alone).
     - serious
     - A holding queue beside each crossbar input takes a beat bound for the local channel off the lane at once, so through traffic passes it while it waits for the accumulator. A behavioural model of three-beat queues reached 67.2 GB/s with the real workload and with equal host latencies.
     - testbench run ``test=workload`` (``FIGURE host_gbps``)
   * - 27
     - The hold queues raised the channel to 16,562 um2 in synthesis while the outline still came from 11,837, so the channel would run at about 114% once placed and the flat figure at 82%.
     - serious
     - The outline is derived again from the synthesized areas: 290.0 x 435.0 um at 63% flat.
     - run r11 (both levels placed, floorplan check at 63.4%)
   * - 28
     - The channel now synthesizes to about 100,000 cells, within 10% of what the sign-off command handles at one level on this machine, while the cell ceiling of the limits (124,000) lies above that.
     - minor
     - None in the design. The queues are not to grow further, and the ceiling is the specification's to set.
     - synthesis cell count in each run record

Findings from the rate runs and the east pins
---------------------------------------------

The rate runs with hosts of unequal latency and with completions out of order, and the write ports put back in station order, were worked through the plan in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 29
     - Host 3 answers 5 cycles after hosts 0 to 2. Its beats for channel 0 meet station 1's at channel 1's ``up_out1``, the round robin halves both, and station 1's one skid buffer holds back its beats for the other directions: 59.75 GB/s per host.
     - serious
     - The meeting costs rate only when host 3's beats come 13 to 15 cycles after host 1's, modulo the 16-cycle round of the channels. The request generator measures both phases and keeps host 3 at 6 cycles after host 1, by station 3 refusing beats and by host 3's hold-back (plan, Throughput).
     - testbench runs ``test=rate_skew5``, ``rate_skew7``, ``rate_late1`` and ``rate_late1 +reorder`` (67.23 GB/s, run r29), also the top's extra sign-off bench
   * - 30
     - Completions out of request order: each channel's arrivals run up to 16 beats ahead of its rate, and the block moves 62.25, 50.83 and 55.29 GB/s in the three out-of-order runs (run r29). The lead is bounded in these runs, so a queue large enough holds the rate there, and a cycle model of the slice held it with about 32 beats of queue shared by a channel's inputs.
     - serious
     - Open. A shared queue of that size needs about 17,800 registers a channel, about 24,200 um2 of cells in a 23,829 um2 channel outline, so it is not built, and the requirement of 67 GB/s with completions out of order is not met.
     - testbench runs ``test=rate_jitter +reorder``, ``rate_equal +shuffle`` and ``rate_split +shuffle``, which fail and are listed misses
   * - 31
     - With the write ports in station order, the four pins of a data bit lie 176 um apart, and every cut of the east strip over the write span carries the egress chain, the write data and the write headers, about 1,400 wires. At the flow's 20% reserve the placed top's global route overflowed by 18,993.
     - serious
     - The top's vertical layers keep back 10% of their tracks, 2,281 tracks at that cut, so the cut runs at 60 to 65%. The global route then overflowed by 613 at the same stage.
     - run r28: the trial global routes and the routed top

Findings from the host alignment
--------------------------------

The alignment of host 3 against host 1 was worked through the plan by a reviewer who had only the requirements and the plan. The responses rest on scratch runs of the bench (run r29).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 32
     - Stations 0 and 2 share lane 0 southward, the mirror of stations 1 and 3. Host 0 six cycles late, or host 2 about ten cycles late, should make their bursts for channel 3 meet at channel 2's ``dn_out0``, and the unit does not watch that pair.
     - serious
     - None needed. The sweep of every hold-back lost no rate for any phase of host 2 against host 0, and runs with host 0 two or six cycles late and host 2 two or ten cycles late moved 67.23 GB/s. A monitor of the lane arbiters shows why. The bursts do meet at ``dn_out0`` when host 0 is 3 to 9 cycles late or host 2 7 to 13 cycles late, but only for 2 to 15 cycles at the start. Station 0's burst for channel 3 is the last of its three southward bursts, and a local burst follows it, so the lane skid buffers take up most of its wait and host 0 loses at most one cycle. Host 2 loses up to 10 cycles once, which moves its stream out of the meeting for good. Northward, station 3's burst for channel 0 is the first of three on the lane, so its wait reaches station 3, hosts 1 and 3 lose cycles alike (798 each with host 3 five cycles late), and their phases stay in the meeting.
     - run r29: the hold-back sweep and four scratch runs; run r30: 30 scratch runs of host 0 or host 2 1 to 15 cycles late with the lane monitor
   * - 33
     - The unit decides on the last phases alone. A host 3 that swaps some reads with the ones two chunks later gives phases 8 cycles apart, and a decision on a swapped beat can move host 3 into the meeting range.
     - serious
     - None. With host 3 swapping in 10%, 25% and 50% of its blocks of four reads the block moved 67.23, 66.42 and 66.94 GB/s with the unit and the same without it; with host 1 swapping in 25%, 64.58 with and 63.39 without. Swaps cost rate with or without the unit, as finding 30 says.
     - run r29: six scratch runs
   * - 34
     - A move is 5 to 11 cycles, not 1 to 15. It delays host 3's later beats until the host next runs dry, so near the latency budget a slot can be held past 512 cycles and stall an allocation.
     - minor
     - None needed within the latency that the integration notes promise. The plan gives the move's length and this limit. At 440 cycles for hosts 0 to 2 and 445 for host 3 every host moved 67.23 GB/s, and 59.74 on a copy of the RTL that never moves host 3.
     - testbench run ``test=rate_deep``
   * - 35
     - From about 500 cycles of latency a decision sees phases from before the last move, and the unit can move host 3 every second interval.
     - minor
     - None: full rate is not held at that latency anyway. The plan says so. Not tested.
     - none
   * - 36
     - An interval without beats, as after a core reset during the quarantine, must move nothing, and the plan gave no reset values.
     - minor
     - The unit moves only when hosts 1 and 3 have both taken a data beat since the last decision. The plan now says so and gives the reset values (hold-back 12 cycles, no pause).
     - testbench runs ``test=resets``, ``resets +seed=2`` and ``reset_sweep``, and ``test=rate_reset``, in which host 3 must be moved again after a core reset and its quarantine
   * - 37
     - The out-of-order miss was argued from the runs' order. The requirements allow any order within the open slots, and a switch that groups 64 reads by channel sends one channel 192 beats ahead, holding every host near a quarter of the rate.
     - serious
     - Open. The plan states the miss for any order and the worst case. No queue that fits the outline covers it.
     - none beyond the three failing out-of-order runs
   * - 38
     - The area of a 32-beat shared queue was judged against the flat utilization, but a hardened channel cannot use the top's room: it would need about 24,200 um2 of cells in its 23,829 um2 outline.
     - minor
     - The plan and finding 30 give the channel's figure.
     - none (document only)

