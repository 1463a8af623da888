r03: scan_en in the functional mode
===================================

The first top placement left ``scan_en`` free in the functional mode, with a 476 ps input delay on
``clk_core``. Its net reaches the SE pin of every scan flop, clk_ring's flops among them, so every such
path became a crossing from clk_core to clk_ring bounded at one clk_core period, through a buffer tree
that spans the die. The worst of these missed by 277 ps and the repair spent tens of thousands of buffers
on them. The run used the flow-development netlist with the four channels as hardened blocks.

The functional mode now holds ``scan_en`` at 0 by case analysis, as the shift mode holds it at 1, so the
enable is never timed as data. Sign-off accepts this because the two modes give it different values.
Repair leaves a net under case analysis untouched, so the detailed placement step lifts the case analysis
on ``scan_en`` for its slew and load repair alone, which builds the enable's buffer tree, and sets it
again before timing. Hold on the shift paths is left to the clock tree stage, which must also read the
shift constraints. The timing paths are in ``tools/log_excerpts/r03_scan_enable.txt``.

=================  ==============  ===============
Top                Before (r03)    After (r04)
=================  ==============  ===============
Setup WNS          -277.0 ps       -123.5 ps
Setup TNS          -862,955 ps     -1,972.9 ps
Hold (ideal)       +20.9 ps        +19.9 ps
=================  ==============  ===============
