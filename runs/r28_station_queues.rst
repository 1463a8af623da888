Run r28: the station's beats parted by destination in the crossbar slice (not built)
====================================================================================

What was wrong
--------------

The bench's ``workload`` run has every host answer in request order at one latency, and the block reached
67.2 GB/s there. With one host 5 cycles later than the others (``rate_skew5``) every west and east port moved
8 beats in 9 cycles, 59.75 GB/s. A trace of the lane outputs in ``u_channel1`` showed the cause. Stations 1 and
3 both send north on lane 1. With host 3 late, station 3's four beats for channel 0 reach channel 1's
``up_out1`` in the same cycles as station 1's own four beats for channel 0, and the round robin gave each
every other cycle. The station's single two-entry skid buffer then filled, its beats for the other
directions waited behind the one for the busy lane, and ``cpl1_ready`` and ``cpl3_ready`` fell for a cycle.
Since the west ports and the channels run at 100%, each such cycle is lost for good. Deeper hold queues alone
(five and eight beats at every input, scratch builds) left the figure at 59.76.

The change
----------

- The station's beats are parted by destination as they enter the slice, into a four-beat hold queue and a
  three-beat queue for each direction (``crd_xbar_slice.sv``). The station's ready stays a register and asks
  for room in all three, since the channel's port budgets leave no time for a ready that depends on the
  incoming beat's channel.
- At a lane output the through beat always goes first, so every wait for a shared lane falls on the
  station's queue for that direction, and the station's other beats pass it.
- The lane inputs' hold queues go from three beats to two. A channel then buffers 26 beats, against 25
  before (station 2 + 3, lanes 4 x (2 + 3); now station 4 + 3 + 3, lanes 4 x (2 + 2)).
- ``crd_hold_queue`` gains a ``next_valid`` output, which the lane arbiters read a cycle early.

Choice of depths
----------------

Each row is a scratch build of the bench (``tb/run.sh`` sources with the crossbar slice changed), run on the
committed ``rate_*`` cases. Figures are ``FIGURE host_gbps``, the lowest per-host rate, in GB/s.

.. list-table::
   :header-rows: 1

   * - Station ready; lane hold / station hold / direction
     - ``rate_skew5``
     - ``rate_skew7``
     - ``rate_late1``
     - ``rate_late1 +reorder``
     - ``rate_jitter``
     - ``rate_jitter +reorder``
     - ``rate_equal +shuffle``
     - ``rate_split +shuffle``
   * - before (38f14c9)
     - 59.75
     - 59.75
     - 63.61
     - 67.23
     - 67.23
     - 63.13
     - 50.68
     - 55.35
   * - by destination, 2 / 3 / 3
     - 67.23
     - 67.23
     - 67.23
     - 67.23
     - 67.23
     - 63.62
     - 48.61
     - 56.31
   * - by destination, 3 / 5 / 3
     - 67.23
     - 67.23
     - 67.23
     - 67.23
     - 67.23
     - 65.43
     - 51.45
     - 57.87
   * - registered, 2 / 3 / 3
     - 65.18
     - 67.23
     - 63.27
     - 64.90
     - 67.23
     - 61.75
     - 49.43
     - 55.18
   * - registered, 2 / 4 / 2
     - 67.23
     - 67.23
     - 67.23
     - 66.68
     - 67.23
     - 60.80
     - 48.59
     - 55.58
   * - registered, 2 / 4 / 3 (built)
     - 67.23
     - 67.23
     - 67.23
     - 67.20
     - 67.23
     - 63.09
     - 49.97
     - 55.71

A ready that depends on the
beat's destination does better with completions out of order but cannot meet the port budgets (480 ps in and
480 ps out of the channel for one path of 952 ps), so the built slice has the registered ready.

Result
------

``make bench`` at the RTL of this change (build/tb): every run passes except three, which stay in as misses.

==============================  ==========  =========================================================
Run                             GB/s        Verdict
==============================  ==========  =========================================================
``workload``                    67.23       pass
``rate_skew5``                  67.23       pass (59.75 before)
``rate_skew7``                  67.23       pass (59.75 before)
``rate_late1``                  67.23       pass (63.61 before)
``rate_late1 +reorder``         67.20       pass
``rate_jitter``                 67.23       pass
``rate_jitter +reorder``        63.09       miss, below 67.0
``rate_equal +shuffle``         49.97       miss
``rate_split +shuffle``         55.71       miss
==============================  ==========  =========================================================

All other runs (``latency`` 14 cycles, ``reorder_split``, ``distance``, ``errors``, ``faults``,
``backpressure`` twice, ``ring``, ``resets`` twice, ``reset_sweep``) pass as before.

What is left
------------

With completions out of request order the block still misses the rate. In a scratch trace of the run with
latencies drawn from 148 to 152 cycles and each completion sent at its own time (on an earlier, 192-chunk
form of that case), a channel's arrivals ran up to 16 beats ahead of its one beat per cycle. A channel that
falls behind never catches up, because its update rate has no spare cycle. In that case, queues of six
beats at every lane input, eight at the station and six for each direction still gave 66.93 GB/s, under the
goal, at about twice the buffer area, because the lead can gather on one input. Full rate with completions
out of order needs a larger queue shared by a channel's inputs (below), a channel that takes more than one
update a cycle, or chunks spread over the channels beat by beat. None is built, and the three runs above are
listed misses.

Sweep of host latencies
-----------------------

A review of the changed plan worked a cycle model of the slice and expected lost cycles when host 3 answers
at 155 or 156 cycles, when host 0 is 3 to 5 cycles late, and for 1,110 of 4,096 offsets of hosts 1 to 3
(for example hosts 1 and 2 at 157 and 158 cycles). The RTL of this change was run on scratch cases of 192
chunks per descriptor (outside the tree, written with the same generator): host 3 and, in turn, host 0 at 0
to 15 cycles later than the others (32 cases), hosts 0 and 3 at 150 with hosts 1 and 2 at 157 and 158, and
30 random offsets of hosts 1 to 3 from 0 to 15 cycles. All 63 gave 67.23 GB/s. The sweep is not
exhaustive, and it is not part of ``make bench``.

The same review showed that the lead of a channel's arrivals is bounded when completions come out of order,
so that a queue large enough holds the rate; its model held the rate with about 32 beats of shared queue in
each channel. That queue is not built.

Layout
------

The channel was laid out with the change (RTL at ``064ef9c``, after a fix that took ``channel_id`` off a
path to the lane valids: the first global route had read -339 ps in shift mode from ``channel_id[0]`` to
``dn_out1_valid``). It did not route.

==========================================  ===================  ===================
Figure                                      Before (38f14c9)     With the change
==========================================  ===================  ===================
synthesized area                            16,558 um2           16,709 um2
placed area, utilization                    19,199 um2, 82%      19,442 um2, 83%
placement-level global route overflow       6,582                8,933
detailed route, first pass                  not recorded         5,729 violations
detailed route, at the end                  0 (r26)              86,258 violations
==========================================  ===================  ===================

The placement-level figures come from a scratch global route of each placed channel with the flow's layers
and adjustments. Most of the detailed route's violations lay in the northern third of the channel
(y = 60 to 90 um), on M2 to M5. The global route's setup repair had been taken back at -76.6 ps, and the
worst path left, -139.5 ps, ran from the ready of a lane input's hold queue to its 1,024 body registers
through eight repair buffers. The repair and the buffers it added filled the rows there.

The change was taken back (``fbc1584``), so the channel is the one signed off in r26, and the rate runs
with a late host fail again as listed misses. A routable form would need the channel's area or its
routing to give, which this run did not try.
