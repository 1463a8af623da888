Run r25: the hand-off comparison on the paths that sign-off times at the top
============================================================================

What failed
-----------

``make handoff-check`` on the release run's views (``runs/r25_release.rst``, step 4) failed on functional
setup at SS by -12.5 ps. The timer read the top's hand-off netlist with each channel's netlist below it, so
its worst path lay inside one channel, from ``u_channel1/u_regs.inject_bit[0]`` into an SRAM of the same
channel, at +2.8 ps. The top's sign-off run times each channel through its timing view, whose arcs are the
channel's ports, so that path is not one of its paths; it read +15.3 ps on a path of the top's own logic.
The unjudged shift setup at FF differed the same way (-22.6 ps, a path inside channel 3 against one of the
top's own).

The two readings were of different sets of paths. The comparison asks whether the top's hand-off, read by
a standard timer, gives the figures that sign-off gave for the top; a path from a channel's register to a
register of the same channel is the channel's own run's, and make ``signoff-flat-timing`` judges it flat
against the limits (+1.21 ps at SS in r25).

The change
----------

``flow/handoff_check.tcl`` now reads two sets of paths in each session besides the flat reading of every
path:

- the paths through any pin of a channel instance (``report_checks -through`` the 21,572 pins of the four
  instances): every path that enters or leaves a channel, the paths between two channels included;
- the paths from the top's own inputs and instances to its own outputs and instances, which touch no
  channel.

A path that is in neither starts and ends in one channel without leaving it. The least slack of the two
reports is the hand-off figure that ``scripts/handoff_check.py`` sets beside sign-off's; the flat figure
stands in a column of its own, not judged there. The tolerance (10 ps), the judged rows (setup at SS, hold
at FF, both modes) and every other part of the check are unchanged.

Result
------

``make -j2 handoff-check CHECK_THREADS=3`` in the main work tree, on the release run's build folder (r25,
built at ``840ce27``; its views and sign-off reports as in ``runs/r25_release.rst``), passed::

    mode   check  corner  hand-off  sign-off difference      flat  (ps)
    func   setup  SS          15.3      15.3       -0.0       2.8
    func   hold   SS          19.4      19.3       +0.1      19.4  (not judged)
    func   setup  FF         185.5     184.1       +1.4     185.5  (not judged)
    func   hold   FF           4.2       4.0       +0.2       4.2
    shift  setup  SS        4391.4    4389.3       +2.1    4391.4
    shift  hold   SS          19.4      19.3       +0.1      19.4  (not judged)
    shift  setup  FF        4711.0    4711.0       -0.0    4688.5  (not judged)
    shift  hold   FF           4.2       4.9       -0.7       4.2

In every row the hand-off's worst path is the one that sign-off reports, start and end the same: for
functional setup at SS ``u_request_gen.u_translate.window_step_q[0]`` into
``u_request_gen.u_inflight.destination[12][217]``, for hold at FF ``cpl2_header[5]`` into
``u_west2.completion_open``. No loaded driver lacks parasitics, and the channel's hand-off views are the same
byte for byte as those the top was built on. The sessions took 585 to 663 s each (the two extra reports add
about 280 s) and up to 10.9 GB, against 310 to 334 s before.

The check on a bad input
------------------------

A copy of the hand-off in a scratch folder, the same but for ``clk_core`` written with a period of 932 ps
instead of 952 in the top's functional constraints, was read by the same session script in ``func`` at SS;
the other three sessions' files were taken from the passing run. ``scripts/handoff_check.py`` failed with
exit 1::

    mode   check  corner  hand-off  sign-off difference      flat  (ps)
    func   setup  SS          -4.7      15.3      -20.0     -17.2  over the tolerance
    handoff_check: setup in func at SS differs from sign-off's by -20.0 ps

Left as it is
-------------

- The scope is that of the top's sign-off. A channel's own paths are judged by the channel's sign-off
  against its budgets and by the flat timing check; the hand-off comparison does not set the flat reading
  of a channel's own paths beside the channel's run, since that run times its ports against budgets that no
  flat path has.
