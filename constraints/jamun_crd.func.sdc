# UNITS ps and fF, as in the ASAP7 Liberty

# CLOCKS
create_clock -name clk_core -period 952 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_ring -period 4000 [get_ports clk_ring]
set_clock_uncertainty -setup 120 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# CASE ANALYSIS
# The functional mode holds scan_en low.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their own delays carry twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
# Ports have no slew limit of their own, so without this line repair left the far end of a long port net
# unlimited; the cells' 320 ps holds at the pins too.
set_max_transition 320 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set ring_clock [at_mean_arrival clk_ring]

# Completions, west edge
set completion_inputs [get_ports {cpl*_valid cpl*_data[*] cpl*_header[*]}]
set_input_delay {*}$core_clock -max 430 $completion_inputs
set_input_delay {*}$core_clock -min 0 $completion_inputs
set_output_delay {*}$core_clock -max 430 [get_ports cpl*_ready]
set_output_delay {*}$core_clock -min 0 [get_ports cpl*_ready]

# Read requests and posted writes, east edge
set east_outputs [get_ports {rq*_valid rq*_header[*] wr*_valid wr*_data[*] wr*_header[*]}]
set_output_delay {*}$core_clock -max 480 $east_outputs
set_output_delay {*}$core_clock -min 0 $east_outputs
set_input_delay {*}$core_clock -max 480 [get_ports {rq*_ready wr*_ready}]
set_input_delay {*}$core_clock -min 0 [get_ports {rq*_ready wr*_ready}]

# Register ring, north edge
set_input_delay {*}$ring_clock -max 1600 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_clock -max 1600 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan ports, north edge
# The chains shift nothing in this mode, so these ports only need to settle within the cycle, and the
# outside gets a tenth of it. The shift mode times them against the scan clock.
set_input_delay {*}$core_clock -max 95 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 95 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# RESETS
# Both resets are asynchronous at the pins and enter only the reset synchronizers, so they are bounded to one
# period of their own clock instead of a budget, and have no hold check.
set_max_delay 952 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK CROSSINGS
# clk_core and clk_ring meet only in the ring nodes, through two-flop synchronizers and a four-phase handshake
# whose data stays held until the acknowledge returns. One clk_core period bounds every crossing, so held data
# settles before the synchronized request can sample it; hold is meaningless between unrelated clocks.
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
