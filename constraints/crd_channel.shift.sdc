# UNITS ps and fF, as in the ASAP7 Liberty

# CLOCKS
# The clock controller drives the scan clock on both clock pins during shift.
create_clock -name clk_scan -period 10000 [get_ports {clk_core clk_ring}]
set_clock_uncertainty -setup 120 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# The two pins are taken in phase here. The top drives them from trees of their own, and the layout flow
# closes the paths between the trees for a window of skew, in crd_channel.shift_window.sdc.

# CASE ANALYSIS
# Shift holds scan_en high and both resets at their inactive level.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports {core_rst_n ring_rst_n}]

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
# Half the scan period on each side of every hop, as in the functional mode.
source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival clk_scan]

set data_inputs [get_ports {st_valid st_beat[*] dn_in*_valid dn_in*_beat[*] up_in*_valid up_in*_beat[*] up_out*_ready dn_out*_ready eg_ready alloc_valid alloc_slot[*] alloc_desc[*] alloc_chunk[*] channel_id[*] ring_in_valid ring_in_data[*] scan_in[*]}]
set_input_delay {*}$scan_clock -max 5000 $data_inputs
set_input_delay {*}$scan_clock -min 0 $data_inputs
set_output_delay {*}$scan_clock -max 5000 [all_outputs]
set_output_delay {*}$scan_clock -min 0 [all_outputs]
