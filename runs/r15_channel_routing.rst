r15: channel clock tree, routing and repair on the routed layout
=================================================================

The channel went through the clock tree, global and detailed routing for the first time with the bit-sliced
floorplan of r13. Each layout below was judged by ``signoff run signoff/crd_channel.toml --only
slack,electrical`` (slow, typical and fast corners, both modes), and the last by the full sign-off run.

First route
-----------

The router left 304 violations after its own rounds, most of them end-of-line spacing between two of its own
wires (``Lef58EolKeepOut`` and ``Lef58SpacingEndOfLine`` on M2 to M5). It stops there because it takes them
for fixed. Destroying the wires of the 202 nets named in its report and routing again cleared them in one
round, so the detailed route stage now repeats that up to three times (``flow/droute.tcl``).

Sign-off then found three kinds of miss::

    fail setup/func/SS: -0.047311 ns, u_accumulator.g_lane[1].u_add.sum[28]$_DFF_P_/QN to
         u_accumulator.g_sram[8].u_sram.u_macro/wdata_in[6]; 25 of 43688 endpoints miss
    fail slew/func/SS: 93 pins over; worst rebuffer6176/A 0.3964 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: up_out1_ready

- Every slice encodes the check byte of its own words, and the check bank sits in the middle slice, up to
  four slices away. The check bank's ``wclk`` is now scheduled 70 ps late (73.2 ps after two buffers at the
  clock tree stage), and hold repair pads its short write inputs.
- The slews were on the ``scan_en`` tree (the ``SE`` pins of crossbar and adder registers) and on repair
  buffers. Case analysis holds ``scan_en`` constant, so repair on routed estimates had left its nets alone.
  That repair now also takes the nets under case analysis and keeps a margin of 25% of slew and 20% of load.
- Setup repair had removed the buffer of ``up_out1_ready``. Port buffers are now held during setup and hold
  repair, and free for slew repair.

Repair on the routed layout
---------------------------

With these changes the router left 822 violations, 0 after three rounds, and sign-off read -6.2 ps (14
endpoints, ``eg_ready`` into the egress output register), -4.7 ps at one ``eg_beat`` output, -3.6 ps of hold
on 22 scan paths and 14 slew misses at port buffers. The remaining misses are small and show only on
extracted wires, so a repair stage on the routed database (``flow/eco.tcl``) now extracts the layout, repairs
it, moves only new and resized cells and routes again the nets of every changed cell.

Its first version asked the extractor for parasitics without ``-for_timing``, which hands nothing to the
timer, and repaired on a design with no wire load at all: it reported setup at +76.8 ps where sign-off read
-6 ps. The channel's timing views had been written the same way. Both now pass the parasitics to the timer.
A second version, with margins raised to cover the gap it saw, padded 10,514 hold endpoints with 9,541 buffers
and overflowed its own incremental route (``GRT-0232``). With the parasitics handed over, setup and hold
margins of 5 ps serve.

===========================  =================  =================  =================  =================
Channel, routed              first route        schedule, margins  repair, no wires   repair, extracted
===========================  =================  =================  =================  =================
Router violations left       0 (304 first)      0 (822 first)      0 (515 nets)       0 (2,898 nets)
Setup, func SS               -47.3 ps (25)      -6.2 ps (14)       -6.0 ps (15)       -22.4 ps (14)
Output setup, func SS        met                -4.7 ps (1)        met                -8.6 ps (1)
Hold, FF                     +3.7 ps            -3.6 ps (22)       -4.8 ps (37)       met
Slew over 0.32 ns, SS        93 pins            14 pins            1 pin              1 pin
Port buffers                 1 missing          met                met                met
===========================  =================  =================  =================  =================

In the last column the worst setup path runs from the error-injection register ``u_regs.inject_bit[0]`` to
bank 0's write data, and the worst output is ``eg_beat[150]``, whose port buffer was held through every
repair and drove 32 fF of wire to the pin. Holding the port buffers only during setup and hold repair is the
fix for that in the next layout.

Hold buffers are 4.22% of the channel's cell area on the second layout (``scripts/hold_tally.py``, 11,611
cells, 738.7 um2), against the limit of 6%.

The full sign-off run of the last layout also failed ``structure`` on an unlisted lockup latch and
``crossings`` on 1,575 unlisted crossings in the ring node; both are now listed with their reasons in
``signoff/crd_channel.toml``. Its ``lvs`` read a GDS that the flow had not rebuilt after the repair stage,
because the GDS depended on the DEF through a rule without a recipe. It now depends on the repair stage's
database. That run was stopped after ``macros``; drc, power, IR, gate-level simulation and clocks were not
read on this layout.
