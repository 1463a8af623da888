Hand-off views of channel r20 and top r21
=========================================

``make handoff`` writes what integration receives of each routed level into ``handoff/LEVEL`` of the build
folder, and ``make handoff-check`` reads the top back from those files alone in a standard timer. We ran both
at four threads on copies of the routed channel r20 and top r21, in a build folder of their own, without
rebuilding either layout.

Views
-----

Every view is written from the level's routed database or its final files. The views depend on a hash of the
database and the GDS, so the hand-off never asks for a layout stage to run again.

==========================  ==============================================  ==============================================
View                        Channel                                         Top
==========================  ==============================================  ==============================================
GDS                         the flow's merged ``final.gds``                 the same, with the channel's GDS merged in
LEF                         the channel's layout view, supply pins in       ``write_abstract_lef``, every used layer
                            5 um pieces                                     blocked, M9 supply straps whole
Liberty, SS, TT, FF         the channel's timing views, one session a       one session a corner, on the hand-off SPEF,
                            corner                                          from the constraints without port drivers
Verilog                     with and without supply pins                    with and without supply pins
SPEF, SS, TT, FF            the layout tool's extraction, one session a     the same
                            corner (this run; see below)
SDC, func and shift         the mode's constraints, budgets resolved        the same
==========================  ==============================================  ==============================================

The channel's views come from the same script and sessions as the views that the top was built on. Its LEF
is byte for byte the one that the top r21 was placed against. Its Liberty files differ, because the timing
views are now written on the final extraction by OpenROAD's extractor, while r20's views were written on the
layout tool's own. The r20 build has no ``final.spef``, so for this run we wrote the channel's one by hand
with ``flow/parasitics.tcl`` from ``final.def``, as the routed repair now does.

Both LEF files were read back by OpenROAD (channel 235.98 x 100.98 um with 5,395 pins, top 289.98 x 434.97
um with 5,641), and all six Liberty files by OpenSTA. The GDS is a copy and was not checked again.

Constraints
-----------

The hand-off constraints are the mode's SDC with three changes, so that a timer reads them without the
sign-off helper and with the trees as built:

- ``source /opt/signoff/sdc.tcl`` becomes ``set_propagated_clock [all_clocks]``
- each budget's clock words become ``-clock CLOCK -reference_pin [get_pins {PIN}]``, with a comment that gives
  the clock's mean arrival at each corner
- ``set_units -time ps -capacitance fF`` follows the units comment, so that a timer warns where its library
  units differ

Every other line and comment, the exceptions and their reasons among them, is kept as written. The top's
functional budgets read so::

    # Budgets on clk_core count from its mean arrival at the registers of the routed tree: 403.7 ps at SS, 305.7
    # ps at TT and 251.2 ps at FF. The reference pin is the register whose arrival is nearest that mean at every
    # corner.
    ...
    set_input_delay -clock clk_core -reference_pin [get_pins {u_merge1.g_skid.u_skid.entry[669]$_DFFE_PP_/CLK}] -max 430 $completion_inputs

The script fails where a line still sources a file, names ``/opt``, calls the helper, expands a variable into
options, computes a number, or reads a variable that the file does not set. It was seen to fail on altered
copies of ``jamun_crd.func.sdc`` with a line that sources a file under ``/opt``, with a budget computed from
``mean_clock_arrival``, with a variable that the file does not set, and with a clock missing from the session's
arrivals.

The reference pin is chosen by the helper with SS, TT and FF loaded at once, each on the hand-off SPEF,
since one file serves every corner. Sign-off chooses one at each corner.

=========  =========================================  ===================  ==================================================
Clock      Hand-off reference pin                     Mean arrival         Sign-off's pins (SS, TT, FF)
                                                      SS / TT / FF (ps)
=========  =========================================  ===================  ==================================================
clk_core   ``u_merge1.g_skid.u_skid.entry[669]``      403.7 / 305.7 /      ``u_east.u_buffer.out_data[419]``,
                                                      251.2                ``u_east.u_buffer.out_data[993]``,
                                                                           ``u_request_gen.u_slots.g_channel[1].g_slot[6]``
                                                                           ``.cool_ticks[0]``
clk_ring   ``u_reset.channel_ring_rst_n[1]``          403.1 / 300.5 /      ``u_reset.channel_ring_rst_n[2]``, ``[1]``, ``[1]``
                                                      242.6
=========  =========================================  ===================  ==================================================

Integration timing
------------------

OpenSTA 3.1.0 reads the kit's cells and SRAMs at one corner, both hand-off netlists, the top's constraints of
one mode, the top's SPEF, and the channel's SPEF under each of the four instances with ``read_spef -path``.
Each session takes 5 to 6 minutes and up to 6.6 GB. Sign-off's figures are those of its whole run on the same
layouts, where the top reads each channel through its Liberty view.

==============  ==========  ==========  ==========  ========================================
Mode, check     Hand-off    Sign-off    Difference  Hand-off files with sign-off's SPEFs
==============  ==========  ==========  ==========  ========================================
func setup SS   -6.6 ps     +0.5 ps     -7.0 ps     +0.5 ps
func hold FF    +2.0 ps     -2.6 ps     +4.6 ps     -4.3 ps
shift setup SS  4,179.0 ps  4,229.5 ps  -50.5 ps    not run
shift hold FF   -24.2 ps    -2.5 ps     -21.7 ps    not run
==============  ==========  ==========  ==========  ========================================

The check passes a figure within 10 ps of sign-off's, so it fails on both shift rows. It was also seen to
fail without sign-off's report, with a channel LEF altered by one coordinate, with a timer warning on a line
of the constraints, and with loaded drivers that lack parasitics. The hand-off itself stops where a level's GDS
is older than its database.

Extraction
    The hand-off SPEF is written by ``flow/extract.tcl``, which still extracts with the layout tool, while
    sign-off extracts with OpenROAD's extractor, which reads about 9% less capacitance. With sign-off's own
    SPEFs of both levels in their place, the same session read +0.47 ps of setup in the functional mode at SS
    on the same path (``u_request_gen.u_translate.window_step_q[0]`` to ``next_source``), equal to sign-off's
    +0.466 ps. The whole setup difference is extraction, and so is 6.3 ps of the hold difference.

Reference pin
    With sign-off's SPEFs the hold miss at FF is -4.25 ps at ``cpl0_header[39]``, against sign-off's -2.56 ps
    on the same path. The input's external delay starts at the reference pin's arrival, which is 230.9 ps for
    the hand-off's pin and 232.5 ps for the pin that sign-off chose at FF. The hand-off's single pin makes the
    input hold budgets at FF 1.6 ps tighter than sign-off's.

Shift mode, flat against the views
    The shift hold miss lies inside channel 3's ring node (``u_ring_node.ack_core`` to
    ``u_sync_ack.sync_q[0]``), between the channel's two clock trees, which carry the same scan clock. The top's
    sign-off reads the channel through its Liberty view and cannot see it, and the channel's sign-off takes
    both clock pins at one arrival. The r21 flat timing read -17.1 ps there. The shift setup difference is on
    ``ring_out_data[11]`` from channel 3, with 4.2 ns of slack, and was not traced further.

The timer also leaves some of the design unread, and the figures above do not cover it:

- 13,245 drivers are partly annotated, each on a net that crosses a channel's edge. The timer keeps each
  level's parasitics on that level's net, so such a net has one side's wires only (30 of them also lose a load
  on their own level). The top's internal paths agreed with sign-off, but paths across the channel edges may
  read optimistic by an amount we did not measure.
- In the shift mode 15,104 endpoints are unconstrained. Most are the accumulator registers behind the
  channels' lane clock gates (3,332 in each channel), since OpenSTA passes no clock edge through a gate whose
  enable scan_en holds high, and the rest are fed only from them, the ``scan_out`` ports among them. Sign-off
  times them.
- In the functional mode ``check_setup`` names the two reset ports, which have a bound but no input delay,
  and the first stage of their synchronizers. These are the constraints that sign-off passed.
- 1,592 drivers have no parasitics. None of them drives a load: they are the full adders' unused carry
  outputs and unused SRAM read bits.

Problems seen
-------------

- With both modes loaded in one session, OpenSTA stopped with a segmentation fault in its first timing
  update, in both runs. The check now runs one session for each mode and corner. One single-mode session on
  sign-off's SPEFs also stopped so, in its hold report, and eleven others ran through.
- A session on sign-off's SPEFs stopped at an unannotated input port, which ``get_nets -of_objects`` does not
  take. Ports are now looked up by name. The fix was run once, on the functional mode at SS.

Run times
---------

=====================================  ===============  ===========
Step                                   Time             Peak memory
=====================================  ===============  ===========
``make handoff``, both levels          4 min 9 s
channel views, each corner             19 to 25 s       1.5 GB
extraction, each level and corner      5 to 8 s         0.9 GB
netlists, each level                   under 1 s        0.8 GB
constraints, each level and mode       18 to 26 s       3.2 GB
top views, each corner                 16 to 19 s       1.5 GB
timing, each mode and corner           277 to 348 s     6.6 GB
``make handoff-check``, four sessions  22 min 20 s
=====================================  ===============  ===========

Not done
--------

- The hand-off was not built in the main build folder.
- The top's Liberty view was not compared with a flat reading of the top.
- The GDS was not streamed or checked again.

Since this run
--------------

The hand-off SPEF is now a copy of each level's ``final.spef``, the final extraction by OpenROAD's extractor
that sign-off also reads, and the layout tool's extraction script is gone. The extraction part of the
differences above should therefore vanish on the next layouts, which was not yet checked.
