r16: top global route, the east strip and the slot state
=========================================================

The first global route of the full top flow failed. The clock tree stage had left setup at -69.7 ps
(``u_request_gen.g_host[0].u_queue.count[3]`` to ``u_slots.slot_generation``) and -54.6 ps
(``u_translate.window_step_q[0]`` to ``source_ok``). The first routes were nearly clean (26,962 tracks over
the adjusted capacity, 2 gcell edges short of real tracks), but timing on routed estimates read -299.6 ps,
from ``u_slots.tick`` to the slots' free bits. The placer had put 630 of the 672 slot state registers in the
west strip, drawn by the west stations' reports of unsuccessful completions, which fan out to all 128 slots.
Every allocation, tick and slot choice then crossed the channels. Repair then inserted 34,265 buffers, most
of them crosstalk cures on nets into and over the channels (``RSZ-9972``: 15,242 nets), timing fell to
-899.8 ps and the incremental route stopped with 144,662 tracks over (``GRT-0232``).

We made these changes, each judged at global route on a copy of the flow (same netlist, channel views of the
routed channel, four to six threads):

- The request generator's slot search now runs for both channels that the next query can name, the window
  checks compare both ends at once, and the tick reaches the slots from a register of its own (commit
  ``0b6a5a5``). Placed and clock tree slack at the top became 0.
- The four write ports carry the same data from one register, and their 512 data pins were grouped by port,
  so each data net ran about 200 um down the east strip beside the egress chain. The data pins are now
  interleaved by bit.
- The router's crosstalk cures are off at both levels (``tools/pnr_settings.tcl``). No limit of the
  specification asks for them.

We also tried holding the slot state in a placement region. Every place we tried overflowed, because a
region is closed to all other cells and the strips have no room to spare.

=================================================  ===============  ==================  =========================
Top, first global route                            tracks over      east strip, over    result
=================================================  ===============  ==================  =========================
r14 settings, RTL before ``0b6a5a5``               26,962           not mapped          repair overflowed
region below the SRAMs, RTL before ``0b6a5a5``     not reached      4,032 nets cross    ``GRT-1285``
new RTL, pins by port                              27,705           25,622              ``GRT-0116``
new RTL, data pins by bit                          7,947            1,712               repair overflowed
same, region below the SRAMs                       36,841           26,819              ``GRT-0116``
same, region in the east end of gap 1-2            63,552           27,604              ``GRT-0116``
same, region in the west strip                     70,161           not mapped          ``GRT-0116``
new RTL, data pins by bit, cures off, no region    2,830            not mapped          routed
=================================================  ===============  ==================  =========================

The congestion maps were drawn from each run's ``congestion.rpt`` with ``scripts/congestion_map.py``
(``--strip 247 290``). In the pins-by-port run the overflow sat in the east strip between y = 75 and 200 um,
where the east stations, the in-flight table and the merge chain share the strip with the write data nets::

    strip x 247.0 to 290.0 um: 10731 congested gcell edges, 25622 tracks over
      y from     y to   edges  tracks over
       175.0    200.0     922         2302
       150.0    175.0    2705         5611
       125.0    150.0    2714         6573
       100.0    125.0    3122         8903
        75.0    100.0     785         1190

With the data pins interleaved the same band fell to a few hundred tracks.

The last setting routed globally with setup met after repair (-206.6 ps before it) but left hold at -297.7
ps in shift and -25.8 ps in the functional mode, all in ring node 0. In the north band the ring tree's last
two nets read 177 and 183 ps each on routed estimates, where the clock tree stage had the ring registers at
246 to 250 ps at the fast corner, and the same registers then read 562 to 635 ps. The band is 6 um high and
its horizontal tracks are shared with the north pins, so the tree's wires there take long detours. The full
flow's repair on the routed layout works on extracted wires, and its figures are in the README's table.
The slot state is still spread over the gaps and the west strip.
