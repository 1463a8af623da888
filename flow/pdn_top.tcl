source flow/setup.tcl
read_db $results/swapped.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID AND MESH
# Rails on M1 and M2 and M5/M6 straps where the top has cells; M7 crosses the channels and lands on their
# M6 supply pins; M8 and M9 form the mesh that the bumps feed, and the M9 straps are the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}$grid_m5
add_pdn_stripe -grid core -layer M6 {*}$grid_m6
add_pdn_stripe -grid core -layer M7 {*}$grid_m7
add_pdn_stripe -grid core -layer M8 {*}$grid_m8
add_pdn_stripe -grid core -layer M9 {*}$grid_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias above M6 get a wider cut pitch, since the default arrays break the kit's via spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# CHANNEL GRID
# The top's M5 and M6 straps stop where its rows do, short of each channel. Run to the channel's edge, a VSS
# strap on M5 stood 0.13 um from the west pins, and the router left about 1,000 spacing faults against it and
# the channel's own obstruction at the pins of the west and north edges (r18).
define_pdn_grid -name channels -voltage_domains CORE -macro -cells $hard_blocks -orient {R0} \
  -halo [list $channel_keepout $channel_keepout $channel_keepout $channel_keepout]
add_pdn_connect -grid channels -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM GRID
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram_masters -orient {R0 MY} \
  -halo [list $sram_keepout $sram_keepout $sram_keepout $sram_keepout]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# DATABASE
write_db $results/pdn.odb
