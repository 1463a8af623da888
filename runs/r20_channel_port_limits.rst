r20: port slew limits, port cells held by connection, and a second routed repair
===============================================================================

Two of r18's misses came from the ports, and one from the routed repair. The channel went through the
whole flow again at 8 threads with three changes.

Slew at the outputs
-------------------

At the top, sign-off read 0.735 ns at ``u_channel2/eg_beat[185]`` (r19). The net at the top was 3 um long
and carried 0.8 fF, so the slew came from the channel's view, whose output transition for that port was
0.59 ns at its smallest load. Inside the channel a BUFx3 at x = 72.6 um drove the port over 163 um of wire.
No limit applied at the port, because ports carry none of their own, and the repair's own report said as
much (``tools/log_excerpts/r20_port_slew.txt``).

Both levels' constraints now give every output 320 ps, the cells' limit. Repair added few buffers for it
(87 nets in the placement repair). The worst egress output of the view fell from 592.8 ps to 237.1 ps, and
sign-off's slew at the channel's worst port, ``eg_beat[272]``, is 0.279 ns.

A first try also moved every output buffer to its pin. 1,941 moved after global placement and 1,636 again
after the incremental placement, and the router then left 47,031 faults after three rounds. That change was
taken back.

Port cells in repair
--------------------

In r18 hold repair resized the buffer that drove ``eg_beat[1]`` to a HB1 delay cell, since timing-driven
placement had renamed it and the repair held port buffers by name. Its path then missed setup by 15.3 ps.
Setup and hold repair now hold the port's own net, the buffers and delay cells behind an input, and the
driver of an output, all found by their connections.

Second routed repair
--------------------

r18 ended with 8 pins over the slew limit, on buffers that the routed repair had added and that the router
then wired longer than the repair had assumed. The routed repair now runs twice, the second time on the
first round's extracted wires (727 and 259 nets routed again; no router fault after either).

Results
-------

================================  ==============  ==============
Channel                           r18             r20
================================  ==============  ==============
Global route, tracks over         5,928           9,659
Setup at global route             -110.5 ps       -121.6 ps
Router faults, first route        not recorded    3,515
Router faults left                0               0
Flow setup after routed repair    -35.3 ps        -21.7 ps
Sign-off setup, SS                -6.3 ps         +5.9 ps
Sign-off output setup, SS         -15.3 ps        +18.8 ps
Sign-off hold, FF                 +3.1 ps         +10.4 ps
Sign-off slew pins over           8               0
Cell area after routed repair     20,284 um2      20,110 um2
================================  ==============  ==============

The sign-off figures are ``signoff run --only slack,electrical`` on the r20 layout; both checks passed in
both modes at every corner. The flow's own worst setup, -21.7 ps at ``dn_out0_beat[382]``, and sign-off's
+18.8 ps at the outputs of the same layout differ by 40 ps; the cause was not looked into. The flow rebuilt the same layout from a later
checkout: the clock tree stage's database was identical, so make redid none of the later stages.

A layout built without the output limit (same flow otherwise, in a separate checkout) had 4,063 tracks over
at global route and -102.2 ps there, and the router left 1,089 faults after three rounds; it was stopped.
The timing and routability of the channel still move a lot with small changes (see r18).

A whole sign-off run of this layout with ``--record`` then ended in ``SIGNOFF PASS`` (27 checks, the constraint
audit included; ``runs/signoff_excerpts.rst``). Its mutant draw left four survivors, each shown to change
no top output (``tb/README.rst``).
