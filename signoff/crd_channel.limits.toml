kind = "block"
kit = "asap7"
cells = 124000                  # ceiling, twice the planned 62,000

[limits]
ir_drop_pct = 0.5             # channel share of 2% per rail

[routing]
top_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.952               # 1.05 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]
