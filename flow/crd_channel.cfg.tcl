# DESIGN
set sram_masters {fakeregfile_128x64}
set hard_blocks {}
set sdc_file constraints/crd_channel.func.sdc

# FLOORPLAN
set core_margin 0.540                 ;# two rows clear of the block edge on every side
set sram_gap 4.000                    ;# between banks, all of it kept free of rows
set sram_pin_keepout 3.000            ;# west of each bank, where its 212 pins leave on M4
set sram_keepout 1.000                ;# north, south and east of each bank
set pin_layers_horizontal {M4 M6}     ;# west and east edges
set pin_layers_vertical {M3 M5}       ;# north and south edges
set pin_corner_keepout 1.000

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25                   ;# sign-off allows 30 um from any cell to a tap

# POWER GRID
# The channel has 0.5% of static drop, fed from its M6 supply pins. Most of it is in the cell rails
# between M5 straps, so the M5 pitch is half the kit's usual one, and M6 follows at twice that.
set grid_m5 {-width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.42}
set grid_m6 {-width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.424}

# PLACEMENT
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.74                ;# the channel runs at about 70%; a little room for buffers
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL*}

# SCAN
set scan_chains 4

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_skew_target 40              ;# ps, of the 60 allowed in a partition; routing adds some
set clock_latency_limit 650           ;# ps at the slow corner
set clock_ring_delay_cell BUFx4_ASAP7_75t_L
set clock_offset_cell BUFx4_ASAP7_75t_L   ;# delay on a scheduled SRAM clock pin

# PORT REGISTERS
# Ports of each interface, whose registers the clock tree holds near their clock's mean arrival.
set port_interfaces {
  station {st_*}
  lanes {up_* dn_*}
  egress {eg_*}
  allocation {alloc_* free_*}
  ring {ring_*}
}
set port_register_window 15           ;# ps at the slow corner; the tree held them within 10 (r20)

# TIMING REPAIR
# The HB delay cells are barred by the *xp* pattern above and freed for hold repair alone.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_margin 15                    ;# ps; hold inside a block reads 4 to 6 ps worse in flat timing, and sign-off read 6 ps less than the flow

# ROUTING
set route_adjustment 0.20             ;# of every routing layer's tracks, kept back for pin access and repair
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set route_repair_rounds 3             ;# of ripping up and routing again the nets that the router left faulty

# VIEWS
# Cuts in the supply pins of the layout view, midway between the top's M7 straps (5 um apart, the nearest
# at 4.552 um on the top's axis, with the channels at x = 11.952 um).
set supply_pin_piece 5.0
set supply_pin_cut_pitch 5.0
set supply_pin_cut_offset 2.600

# ECO
# The routed layout is repaired once more on its own extracted wires, for the few ends that routing
# took below these margins.
set eco_setup_margin 15               ;# ps; at 5 ps the rounds stalled at -14 ps and detoured a reset net (r22)
set eco_hold_margin 8                 ;# ps; in context hold reads 4 to 6 ps worse than alone
set eco_slew_margin 10                ;# percent of each slew and load limit
