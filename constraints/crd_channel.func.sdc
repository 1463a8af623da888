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

# The register file view is typical only, so its own delays carry twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
# Ports have no slew limit of their own, so without this line repair left the far end of a long port net
# unlimited; the cells' 320 ps holds at the pins too.
set_max_transition 320 [all_outputs]

# PORT BUDGETS
# Every port meets a register of the top or of the next channel across a gap of 6 um, so each side of a hop
# gets about half the cycle. The two halves add up to 960 ps, 38 ps over the 922 ps left after uncertainty,
# and that covers the wire across the gap. Ring ports split the 4 ns cycle the same way.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set ring_clock [at_mean_arrival clk_ring]

# Station, west edge
set_input_delay {*}$core_clock -max 480 [get_ports {st_valid st_beat[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {st_valid st_beat[*]}]
set_output_delay {*}$core_clock -max 480 [get_ports st_ready]
set_output_delay {*}$core_clock -min 0 [get_ports st_ready]

# Lanes, north and south edges
set lane_inputs [get_ports {dn_in*_valid dn_in*_beat[*] up_in*_valid up_in*_beat[*] up_out*_ready dn_out*_ready}]
set lane_outputs [get_ports {dn_out*_valid dn_out*_beat[*] up_out*_valid up_out*_beat[*] up_in*_ready dn_in*_ready}]
set_input_delay {*}$core_clock -max 480 $lane_inputs
set_input_delay {*}$core_clock -min 0 $lane_inputs
set_output_delay {*}$core_clock -max 480 $lane_outputs
set_output_delay {*}$core_clock -min 0 $lane_outputs

# Egress, allocation and release, east edge
set east_inputs [get_ports {eg_ready alloc_valid alloc_slot[*] alloc_desc[*] alloc_chunk[*]}]
set east_outputs [get_ports {eg_valid eg_beat[*] free_valid free_slot[*]}]
set_input_delay {*}$core_clock -max 480 $east_inputs
set_input_delay {*}$core_clock -min 0 $east_inputs
set_output_delay {*}$core_clock -max 480 $east_outputs
set_output_delay {*}$core_clock -min 0 $east_outputs

# Identity, resets and test, north edge
# The channel's identity comes from tie cells at the top and never changes. It gets 100 ps, the delay of a
# tie cell and its short wire to the pin, which keeps it timed without the half period of a registered hop.
set_input_delay {*}$core_clock -max 100 [get_ports {channel_id[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {channel_id[*]}]
set north_inputs [get_ports {core_rst_n scan_in[*]}]
set_input_delay {*}$core_clock -max 480 $north_inputs
set_input_delay {*}$core_clock -min 0 $north_inputs
set_output_delay {*}$core_clock -max 480 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# Ring, in from the north and out to the south
set_input_delay {*}$ring_clock -max 2000 [get_ports {ring_in_valid ring_in_data[*] ring_rst_n}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in_valid ring_in_data[*] ring_rst_n}]
set_output_delay {*}$ring_clock -max 2000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# CLOCK CROSSINGS
# clk_core and clk_ring meet only in the ring node, through two-flop synchronizers and a four-phase handshake
# whose data stays held until the acknowledge returns. One clk_core period bounds every crossing, so held data
# settles before the synchronized request can sample it; hold is meaningless between unrelated clocks.
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
