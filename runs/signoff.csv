name,figure,value
crd_channel,bench_host_gbps,67.23
crd_channel,bench_latency_cycles,14
crd_channel,cell_area_um2,17447.4
crd_channel,core_area_um2,23466.5
crd_channel,die_area_um2,23829.3
crd_channel,excepted_endpoints,282
crd_channel,exceptions,7
crd_channel,hold_slack_ns,0.011324
crd_channel,max_delays_ns,0.952
crd_channel,period_ns,0.952
crd_channel,power_mw,93.8315
crd_channel,setup_slack_ns,0.002529
crd_channel,synth_cells,99872
crd_channel,timed_endpoints,92733
crd_channel,wire_length_um,1.02162e+06
jamun_crd,bench_host_gbps,67.23
jamun_crd,bench_latency_cycles,14
jamun_crd,cell_area_um2,14800.2
jamun_crd,core_area_um2,125351
jamun_crd,die_area_um2,126133
jamun_crd,excepted_endpoints,768
jamun_crd,exceptions,11
jamun_crd,hold_slack_ns,0.004213
jamun_crd,max_delays_ns,4.952
jamun_crd,period_ns,0.952
jamun_crd,power_mw,442.098
jamun_crd,setup_slack_ns,0.012011
jamun_crd,synth_cells,77251
jamun_crd,timed_endpoints,106636
jamun_crd,wire_length_um,971814
