Run r27: the kit's libraries picked in sorted order
===================================================

What changed
------------

The layout flow (``flow/setup.tcl``, ``flow/scenes.tcl``), the flat timing check (``flow/flat_timing.tcl``) and
the hand-off constraints (``flow/handoff_sdc.tcl``) read each of the kit's cell libraries as the first file
that a pattern matched, in the order that ``glob`` lists the folder. The kit holds two releases of one of them,
``asap7sc7p5t_SIMPLE_RVT_FF`` (211120 and 250407). On this machine ``glob`` lists 211120 first, the release that
sign-off reads; a machine that listed 250407 first would have built and checked the fast corner on other
tables. Since ``b1db7af`` the names are sorted first, so the older release is read on any machine, as the
hand-off check already did.

What was run
------------

A fresh clone of main at ``b1db7af`` with an empty build folder, at eight layout threads, on 2026-12-26:
``make route-top`` (15:02 to 15:46 UTC, both levels to GDS), then ``make signoff-flat-timing`` (2 minutes).

Result
------

- ``final.def`` and ``final.v`` of both levels, and the channel's LEF and its slow and fast Liberty views, are
  the same byte for byte as those of the release run r26 (``runs/r26_release.rst``). The channel's
  ``final.spef`` differs only in its ``*DATE`` line.
- Flat timing gives the same table as r26: func setup +1.21 ps at SS, hold +4.79 ps at FF; shift setup
  4,335.73 ps at SS, hold +4.01 ps at FF.

The change therefore leaves the release's layouts and figures as they are on this machine. Sign-off was not
run on this build.

Later, ``da280c2`` put the sorted list into one procedure, ``kit_cell_libraries`` in ``flow/kit.tcl``, which
every session that read the kit's cell libraries now calls. It was not built to a layout. On r26's build the
lists that it gives at SS, TT and FF, and the fast and slow lists of both levels' layout sessions, were the
same as before it; the four flat timing sessions gave the same slack and arrival files; the hand-off timing
sessions in ``func`` at SS and FF gave the same slack files; and the channel's hand-off constraints were the
same byte for byte.
