source flow/setup.tcl
read_db $results/placed.odb
read_sdc $sdc_file
source $platform/setRC.tcl

# The kit's wire values give M8 and M9 no resistance, which stops the drop analysis; these are the values
# of its extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# POWER
# Default switching activity, not the testbench workload, so the drop below is an estimate.
estimate_parasitics -placement
report_power > $results/placed_power.rpt

# STATIC DROP
# Fed over every strap of the grid's top layer: the channel's M6 supply pins, or the top's M9 straps,
# which is kinder than the bumps alone.
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net VDD -source_type STRAPS -voltage_file $results/placed_ir_vdd.csv
analyze_power_grid -net VSS -source_type STRAPS -voltage_file $results/placed_ir_vss.csv
