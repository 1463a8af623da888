r18: the channel routed again, port buffers, slew, and how far its timing moves
===============================================================================

The channel went through the whole flow again at 8 threads, for three reasons: sign-off's constraint audit
failed the identity straps' budget of 0 ps in CI (now 100 ps), the r15 sign-off had failed slew on the
``scan_en`` tree and a missing port buffer, and the repair on the routed layout read its port budgets before
extraction.

Port buffers
------------

``up_out1_ready`` had lost its buffer in timing-driven global placement, not in repair: after
``place_global`` 34 inputs reached a new buffer or inverter before their own port buffer, and one of them
later met logic directly. Holding the nets between ports and their buffers through global placement and
repair (first layout below) kept every buffer, but hold repair then added 15,836 hold cells against 11,359
without the hold, and setup suffered. The flow now leaves placement free and gives each input that reaches
anything but a buffer or a hold cell its own buffer back, after each global placement and in the repair on
the routed layout (47 after ``place_global``, 22 after ``place_detail``, 5 in the repair, last layout). The
first version of that step also counted hold cells as logic, and in the repair it put 881 buffers in front
of the hold cells on the port nets; the router then left 59,069 faults. Hold cells now count as buffers.

Slew
----

``scan_en`` is held by case analysis in both modes, so the timer gave its tree no slew and repair never
buffered it, while sign-off, which judges slew in no mode, read up to 0.35 ns there. Slew and load repair
now lifts the case analysis on ``scan_en`` in every loaded mode. On the r15 database this showed 47 pins
over the limit where the flow had seen 6; one slew repair cleared them all on estimates. On the first layout
below, sign-off's ``electrical`` passed all 13 of its items.

Timing from one change to the next
----------------------------------

Each column is one layout, judged by the flow's own timing on extracted wires after the repair on the
routed layout (``eco_wns.rpt``), except where sign-off is named. Runs X1 and X2 used the flow of commit
``21859f2`` in a separate checkout.

=====  ==============================================  ===========  =============  ==========  ========  ==========
Row    Channel layout                                  global rt.   routed repair  TNS         hold      hold cells
=====  ==============================================  ===========  =============  ==========  ========  ==========
X1     r15 flow at ``21859f2``, 8 threads              0.0 ps       -2.3 ps        -5 ps       +8.1 ps   not counted
X2     X1 with the 100 ps strap budget, 6 threads      -132.0 ps    -20.9 ps       -860 ps     +5.7 ps   not counted
a      port nets held (first layout)                   -138.1 ps    -61.7 ps       -12,586 ps  +8.5 ps   15,836
b      port buffers held in repair only, 4 threads     -66.0 ps     -64.6 ps       -2,159 ps   +7.8 ps   11,359
c      as b, buffers restored, other routed repair     -110.5 ps    -144.4 ps      -9,190 ps   +1.3 ps   not counted
d      as c, routed repair as in r15 (committed)       -110.5 ps    -35.3 ps       -386 ps     +4.7 ps   not counted
=====  ==============================================  ===========  =============  ==========  ========  ==========

Sign-off read -45.3 ps on 523 endpoints on layout a, and -6.3 ps on 2 endpoints (and -15.3 ps at one output)
on layout d. In row c the routed repair could also remove buffers and priced area higher against period.

X1 reproduced r15 to the picosecond, so the flow repeats exactly at a fixed thread count. X2 differs from
X1 only in the 100 ps budget of the two identity straps, whose paths have over 100 ps of slack, and its
global route read 132 ps worse. The channel's timing after routing moves by more than 100 ps with changes
that touch no critical path. The worst paths also change from one layout to the next: error injection into
the SRAM write data behind hold cells of 130 to 160 ps on the SRAM pins (the SRAMs need 50 ps of hold), the
lane and egress outputs, and the FP32 adders with 35 to 45 ps of clock skew between launch and capture. The
routed clock tree of the layout with buffers held in repair had 64.5 ps of skew on ``clk_core`` by the
tool's own report, against 17 ps at the tree stage; evening it out on the routed layout changed 124 clock
cells and no slack.

Two settings of the last repair were tried and taken back: letting setup repair remove buffers, and a
higher price of area against period (the repair then said that further steps seldom pay). Neither moved the
worst slack by more than 5 ps.

The committed flow is row d. Its full sign-off run is in the README and ``runs/signoff_excerpts.rst``.
A layout that closes needs more room than the channel's 85% of free area at placement, or an RTL change that
takes the error injection off the SRAM write path; neither was made.
