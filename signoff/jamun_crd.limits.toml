kind = "block"
kit = "asap7"
cells = 74000                  # ceiling, twice the planned 37,000

[limits]
ir_drop_pct = 1.5             # top share of 2% per rail

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_128x64 = 1.0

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

[[timing.port]]
name = "cpl*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "wr*"
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rq*"
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_host_gbps"
min = 67.0

[[goal]]
figure = "bench_latency_cycles"     # worst chunk of the latency run
max = 20

[[goal]]
figure = "die_area_um2"             # outline at RTL freeze: 289.98 x 434.97 um, 63% flat
max = 126140
