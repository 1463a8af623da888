# DESIGN
set sram_masters {fakeram_256x64 fakeram7_128x64}
set hard_blocks {crd_channel}
set sdc_file constraints/jamun_crd.func.sdc

# FLOORPLAN
set core_margin 0.540                 ;# two rows clear of the die edge on every side
set sram_pin_keepout 4.000            ;# west of each SRAM, where its pins leave on M4
set sram_keepout 1.000                ;# other sides of the SRAMs
set channel_keepout 0.540             ;# around each channel: the top's rows, and its M5 and M6 straps, stop short of its pins
set pin_layers_horizontal {M4 M6}     ;# west and east edges
set pin_layers_vertical {M5}          ;# north edge; M7 is not needed for 113 pins
set pin_corner_keepout 2.000

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# POWER GRID
# Cell rails and M5/M6 straps in the strips and bands, M7 straps that also land on the channels' M6 pins,
# and the M8/M9 mesh that the bumps feed (a bump every 30 um on each rail). The top has 1.5% of static
# drop; with the kit's usual pitches it read 4.9% at placement, and each level of the grid had to be
# about twice as dense to come under 1%: M5 and M6 as in the channels, M7 at 5 um and M8/M9 at 15 um.
# Fed from the bumps, the routed top then read 1.51% on VDD in the east strip (r17). The strap model puts
# 0.88% of the drop on M8 and M9, which carry no signals, so they get the widest strap that the kit allows
# (2.0 um) every 10 um instead of 1.6 um every 15, 1.9 times the metal. Every third strap of a rail still
# lies under a bump row 30 um apart.
set grid_m5 {-width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.42}
set grid_m6 {-width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.424}
set grid_m7 {-width 0.544 -spacing 0.48 -pitch 5.0 -offset 1.0}
set grid_m8 {-width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.5}
set grid_m9 {-width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.5}

# PLACEMENT
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.80                ;# the strips hold about 70% of their area in cells and SRAMs; lower targets spill logic across the channels
# The incremental placement after scan stitching leaves the netlist alone. With the placer's own repair
# passes it diverged at r29: it began above their 0.3 overflow, its TNS went from -0.65 to -2.0 us, HPWL from
# 0.70 to 1.31 million um, 887 merge chain cells were pulled into the west strip, and the global route
# overflowed by 256,499. Held, it ends at 0.75 million um, and the global route overflows by 291 and reads
# -32 ps (TNS -0.23 ns) after repair.
set incremental_netlist_held 1
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL*}

# SCAN
set scan_chains 4

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_skew_target 40              ;# ps; the channels' own trees come on top
set clock_latency_limit 650           ;# ps at the slow corner
set clock_ring_delay_cell BUFx4_ASAP7_75t_L
set clock_offset_cell BUFx4_ASAP7_75t_L   ;# delay on a scheduled SRAM clock pin

# PORT REGISTERS
# Ports of each interface, whose registers the clock tree holds near their clock's mean arrival.
set port_interfaces {
  west {cpl* rq*}
  east {wr*}
  ring {ring_*}
}
set port_register_window 30           ;# ps at the slow corner, sign-off's own bound; a west station register came 25.2 late (r28)

# TIMING REPAIR
# The HB delay cells are barred by the *xp* pattern above and freed for hold repair alone.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_margin 10                    ;# ps

# ROUTING
set route_adjustment 0.20             ;# of every routing layer's tracks, kept back for pin access and repair
# The east strip carries the egress chain and the write data, which reach the four write ports' pin groups,
# lengthwise, so the vertical layers keep back less there (runs/r28_east_pins.rst).
set vertical_layers {M3 M5 M7}
set route_vertical_adjustment 0.10
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set route_repair_rounds 3             ;# of ripping up and routing again the nets that the router left faulty

# ECO
# The routed layout is repaired once more on its own extracted wires, for the few ends that routing
# took below these margins. At the top the layout tool's own routed repair does it (flow/eco.tcl): its
# extraction reads 7 to 9% more capacitance than sign-off's, so its setup figure is already on the safe
# side (+6.6 ps against +15.2 ps on sign-off's extractor in r25) and 3 ps of margin serve, while hold
# reads about as sign-off does and keeps 6 ps.
set routed_repair_hook tools/routed_repair.tcl
set eco_setup_margin 3                ;# ps
set eco_hold_margin 6                 ;# ps
set eco_slew_margin 10                ;# percent of each slew and load limit
