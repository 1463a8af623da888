r22: one extraction for the flow and sign-off, and the channel built on it
========================================================================

Three readings of the same layouts disagreed. After the routed repair of r20 and r21 the layout tool read
-21.7 ps in the channel and -38.2 ps at the top, sign-off read +5.9 ps and +0.5 ps, and the flat read of
both levels read -51.7 ps. The channel's timing view gave the top a period of 953.8 ps, 1.8 ps over the
clock, although the channel itself signed off with +5.9 ps.

Where the readings part
-----------------------

We took the routed channel of r20 apart one step at a time, with the same constraints and the slow corner
(excerpts in ``tools/log_excerpts/r22_extraction.txt``).

- Extraction. Sign-off extracts with OpenROAD's extractor, after giving the cut layers the kit's via
  resistances. The layout tool's own extraction, with the same rules file, read 9% more capacitance on the
  median net (7% with its older extraction versions), and setting the cut resistances changed nothing in
  it. On sign-off's timer, the layout tool's SPEF moved the worst path from +5.9 to -0.8 ps.
- Timer. With sign-off's SPEF read in, the layout tool's timer agreed with sign-off within 1 ps on the
  register paths, in setup (``u_accumulator.g_lane[8].u_add.sum[27]``, +10.4 against +11.4 ps) and in
  hold at FF (``u_accumulator.a1_base[273]``, +10.4 against +10.4 ps). Port paths read worse in the layout
  tool: inputs by up to 5 ps (``eg_ready`` into ``u_egress.out_entry[134]``, +2.4 against +7.7 ps) and
  outputs by about 9 ps, because it takes the reference register's clock at its early, derated arrival and
  credits part of it back as common path.
- Order. A session that reads its constraints before the parasitics places the reference register at the
  mean of an unwired tree. The views were written that way.
- Reference of the port budgets. The top's sign-off counts port budgets from the mean of the top's own
  20,358 registers, since the channels' registers lie inside their views. The flat read counted them from
  the mean of every register, and the channels' 85,000 registers are clocked about 15 ps before the top's
  (383 to 387 ps against 400 ps at SS), so every output budget was 15 ps tighter there.
- Parasitics in the flat read. The 1,592 drivers without parasitics (1,772 with the new extraction) all
  drive nothing: 387 unused full-adder carries in each channel and 24 at the top, 16 unused SRAM read bits,
  and 45 header bits of each west port that no logic reads. The check now fails on any driver that has a
  load and no parasitics, and it did so on a copy of the top's SPEF with one net (``cpl0_data[332]``)
  taken out: ``1 drivers with a load have no parasitics, first cpl0_data[332]``.

Fix
---

- ``flow/parasitics.tcl`` extracts a DEF with OpenROAD's extractor and the kit's cut resistances. Its SPEF
  of the r20 channel and of the r21 top equals sign-off's apart from the header. The routed repair extracts
  this way in each round, and writes ``final.spef`` beside ``final.def``.
- The channel's views read ``final.spef`` and their constraints after it.
- The flat read takes each level's ``final.spef`` and counts port budgets from the top's own registers.

Readings of r20 and r21 before and after
----------------------------------------

============================================  ============  ============  ============
Worst setup, slow corner                      Layout tool   Sign-off      Flat read
============================================  ============  ============  ============
channel r20, as built                         -21.7         +5.9          (in the top)
channel r20, sign-off's SPEF in the tool      -8.6 (port)   +5.9
channel r20, register paths, sign-off's SPEF   +10.4         +11.4
channel view, minimum period                  953.8 ps      (reads view)
channel view from sign-off's SPEF             941.6 ps
top r21, as built                             -38.2         +0.5          -51.7
top r21, new SPEF, top reference              -6.3 (view)                 -3.4
============================================  ============  ============  ============

=============================================  ============  ============  ============
Worst hold at FF                               Layout tool   Sign-off      Flat read
=============================================  ============  ============  ============
channel r20, as built                          +11.1         +10.4
channel r20, sign-off's SPEF in the tool       +10.0         +10.4
top r21, as built                              +2.1          -2.6          -2.2
top r21, sign-off's SPEF in the tool           -2.5          -2.6          -2.5
=============================================  ============  ============  ============

On the same parasitics the layout tool's figure can be trusted to 1 ps on register paths in both setup
and hold, and it reads port paths up to 5 ps (inputs) and 9 ps (outputs) pessimistic in setup. The routed repair's margins in ``doc/plan.rst``
rest on these figures.

The channel on the new flow
---------------------------

The channel was built again at eight threads with the new extraction, the shift window of ``clk_ring``
(see ``doc/plan.rst``), the routed repair's hold margin at 8 ps and the port register check in the tree
stage. Two builds from the same inputs, side by side, gave the same placement, tree, routing and final DEF
byte for byte, so the layouts repeat at a pinned thread count, and the chaos from r18 to r20 came from
changed inputs.

The tree held the port registers of every interface within -5.4 to +8.9 ps of the mean, with no delay
buffer. Global routing left 9,245 tracks over, and the routed layout read -28.5 ps before its repair.

=========================================  ==============  ==============  ==============================
Routed repair (layout tool's reading)      Round 1         Round 2         Last round
=========================================  ==============  ==============  ==============================
setup margin 5 ps (as committed first)     -14.3 ps        -37.5 ps        -37.4 ps (rounds 3 and 4)
setup margin 5 ps, area price 10           -16.0 ps        -14.1 ps        -23.0 ps (round 4)
setup margin 15 ps                         -9.9 ps         -56.1 ps        -3.9 ps (rounds 3 and 4)
=========================================  ==============  ==============  ==============================

With a 5 ps margin the repair left the synchronous reset tree of the crossbar's read pointers short, and the
router's clean-up after round 2 detoured one of its nets, an INVx3 whose wire grew to 99 um. Later rounds
found no move that paid. A higher price for speed (``-area_per_period 10``) did not help either. With a
15 ps margin round 1 went further, round 2's misses were three slew violations that round 3's slew repair
took out, and the rounds ended at -3.9 ps. That margin is now the channel's. Sign-off's timer on the same
layout and extraction read -3.6 ps (``u_egress.out_entry[67]`` from ``eg_ready``), -1.8 ps (a read pointer's
reset) and -0.4 ps, and the view's minimum period is 947.0 ps.

A fourth attempt gave the core reset a budget derived from the top (320 ps instead of half the period, since
the top's reset register reached the channels 235 to 280 ps after its mean clock in r21). Synthesis reads
that budget, so the netlist changed, and its layout failed in global routing: after the first repair hold
read -113 ps in the crossbar, where congestion had taken the clock nets' spacing rule, and the incremental
route stopped with GRT-0232. The change was taken back.

The port registers were read once more on the routed channel with its final extraction, by hand with the
tree stage's query: station -7.4 to +12.0 ps, lanes -8.2 to +12.0 ps, egress -8.4 to +8.8 ps, allocation
-4.4 to -2.3 ps and ring -1.0 to +0.8 ps of the mean, all inside the 15 ps window. The 31 ps between the
capture clock of ``u_egress.out_entry[67]`` and the reference register in sign-off's report of the worst
path is mostly the derates: setup takes the capture at its early arrival and the reference at its late one.

How the r22 results were made
-----------------------------

The 15 ps margin was tried outside make, by a copy of ``flow/eco.tcl`` that set the margin after opening the
routed database, on a copy of r22's routed database. Once it was chosen, its results were copied into the
build folder and the stamps of the stages before the repair, which do not read the margin, were written
again by hand instead of running those stages a third time. ``make`` therefore did not itself produce the
repaired channel of r22. The repair reads the same inputs in both cases, and the two builds above repeated
byte for byte, but the rebuild from a clean checkout (CI) is what will show it.

Sign-off's other checks on r22
------------------------------

Besides its routed checks, channel r22 had ``signoff run --only placement,size,structure,crossings,equiv,
lvs,drc,power,ir,antenna -j 8`` (17 minutes, ``build/signoff/crd_channel.physical``): all nine that apply
passed. Crossings passed with the shift window's source latency in the constraints, DRC and LVS passed, the
workload's power was 93.9 mW and the drop 0.113% on VDD and 0.101% on VSS. Not run on r22: the constraint
audit (sdc, clocks, constrained, exceptions), the function group, gatesim, rtl and corners, which a whole run
takes and which decides the top's ``levels`` check.
