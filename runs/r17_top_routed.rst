r17: the top routed, and the slot state in the west strip
==========================================================

The top went through the full flow at commit ``21859f2``: the interleaved write data and the crosstalk cures
turned off (r16), the channels on the top's tracks, the port buffers held only through setup and hold repair,
and the channel views of the routed and repaired channel (r15).

Placed exactly on the site grid, 3,243 of each channel's 5,391 signal pins had been off the top's tracks,
and the router stopped before routing (``DRT-0073``, 10,786 pins without an access point). With place_macro's
own adjustment every pin is on track (channel x = 11.952 um, a whole number of M3 and M5 pitches).

Global routing then passed with 4,116 tracks over the adjusted capacity (647 gcell edges short of real
tracks), and setup read -161.5 ps on routed estimates after repair. Detailed routing did not converge::

    first route: 2342 violations on 1040 nets
    repair round 3: 2793 violations on 1118 nets
    Violations left: 311 Metal Spacing on M5, 248 Lef58EolKeepOut on M5, 213 Metal Spacing on M6, ...

1,626 of the 2,793 violations lie in the west strip between y = 250 and 325 um, beside channel 1, where the
global route's congestion also sat (``scripts/congestion_map.py --strip 0 12``: 5,668 of 6,085 tracks over
in that strip, 3,076 of them between y = 275 and 300 um). The cells there are west station 1 (625
registers of its skid buffer), 204 registers of the request generator's slot state and 4,147 cells without a
module name. The placer again drew the slot state towards the west stations, whose reports of unsuccessful
completions reach every one of the 128 slots.

The repair stage on the routed layout took setup from -180.8 to -59.3 ps by its own extraction and kept hold
met, but its own route ended with 3,370 violations. Sign-off on this layout (``--only`` structure, crossings,
placement, grid, routing, slack, electrical, clocks, power, IR and parasitics) read::

    fail setup/func/SS: -0.048119 ns, u_west0.unsuccess_slot[6]$_DFF_P_/QN to
         u_request_gen.u_slots.g_channel[2].g_slot[21].free_bit$_DFFE_PP_/D; 643 of 49825 endpoints miss
    fail slew/func/SS: 316 pins over; worst u_channel3/eg_beat[121] 0.5851 ns (at most 0.32)

=================================  ================  ================
Top                                r16 best probe    r17
=================================  ================  ================
Channel pins off track             3,243 a channel   0
Global route, tracks over          2,830             4,116
Setup after global route repair    met               -161.5 ps
Router violations left             not routed        3,370
Sign-off setup, func SS            not run           -48.1 ps (643)
Sign-off hold                      not run           met
Sign-off slew over 0.32 ns, SS     not run           316 pins
=================================  ================  ================

The r16 probe kept every port buffer at its pin, which the channel could not route with, so the two columns
are not the same flow. The fix that removes the cause is in the RTL: the slot state needs no input from the
west strip if the report of an unsuccessful completion travels east through the channel with the slot
release. It is a change to the frozen RTL (``0b6a5a5``) and was not made; it is listed as open. The top's
full sign-off run, its DRC and LVS, and the flat timing across the hierarchy were not run on this layout,
whose extraction refuses the router's faults.
