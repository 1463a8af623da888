Run r28: write ports in station order on the east edge
======================================================

What was wrong
--------------

The requirements' floorplan asks that writes leave the east edge in station order from north to south. The
top placed the 2,048 write data pins interleaved by bit (``wr0_data[0]``, ``wr1_data[0]``, ``wr2_data[0]``,
``wr3_data[0]``, ``wr0_data[1]`` and so on), so that each port's 512 data pins spread over the same 188 um of
edge, and the floorplan check had been rewritten to require that order. Only the valid, ready and header
pins were in station order.

The change
----------

- ``flow/floorplan_top.tcl`` places ``rq0`` to ``rq3`` and then ``wr0`` to ``wr3``, each port's valid, ready,
  header and data pins together.
- ``scripts/check_floorplan.py`` holds the east edge to that order again: the spans of the eight ports must
  follow one another from north to south without overlap.
- The top's vertical layers (M3, M5 and M7) keep back 10% of their tracks in global routing instead of 20%
  (``route_vertical_adjustment`` in ``flow/jamun_crd.cfg.tcl``, applied in ``flow/route_global.tcl``).

Why the reserve
---------------

With the ports in station order the four pins of a data bit lie one port span (59 um) apart, so 512 nets of
about 180 um run down the east strip beside the egress chain. The order was tried on a placed top before the
full layout: the top's placement at the new order, with the channel's views from its placed layout, and a
global route of that placement alone (a scratch script with the flow's layers and adjustments, 35 s a try).

==============================  ========  ================================
Pins, reserve on M3, M5 and M7  Overflow  Where
==============================  ========  ================================
interleaved by bit, 20%         373       east strip, y 180 to 220 um
station order, 20%              18,993    whole east strip, y 80 to 220 um
station order, 10%              613       M3 396, M5 78, M7 88
station order, 5%               304
==============================  ========  ================================

At 20% the overflow lay across the whole width of the strip between y = 80 and 220 um, the span of the
write ports below ``wr0``. At y = 135 um, 62 of the strip's gcells overflowed, by 141 tracks against a
capacity of 1,265 in those gcells, about 11%. A lower reserve on the vertical layers alone gives back that
share. A region adjustment over the strip alone was tried first and lowered the capacity instead (100,988
overflow at 10%), so the layer setting was kept. Of the two levels tried, 10% leaves the larger reserve for
pin access and repair.

The check was seen on both orders: on the interleaved placement it fails (``FAIL jamun_crd east order ...
overlapping ['wr0_/wr1_', 'wr1_/wr2_', 'wr2_/wr3_']``), and on the station-order placement it passes.

Result
------

The full layout at these settings is reported in ``runs/r28_signoff.rst``.
