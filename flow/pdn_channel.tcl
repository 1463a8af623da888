source flow/setup.tcl
read_db $results/swapped.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# Rails on M1 and M2, M5 straps over the rails and the banks, M6 straps as the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}$grid_m5
add_pdn_stripe -grid core -layer M6 {*}$grid_m6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# BANK GRID
# The banks bring their supply out as M4 bars, which the M5 straps pick up.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $sram_masters -orient {R0 MY} \
  -halo [list $sram_keepout $sram_keepout $sram_keepout $sram_keepout]
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# DATABASE
write_db $results/pdn.odb
