source flow/setup.tcl
source flow/pins.tcl

# NETLIST AND CONSTRAINTS
read_verilog $results/synth.v
link_design $level
read_sdc $sdc_file

# TOOL SETTINGS
source tools/pnr_settings.tcl

# DIE AND ROWS
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# REQUEST GENERATOR SRAMS
# Stacked against the east edge in the northern part of the strip, pins facing west into the strip: the
# descriptor queue first, then the window table, which sits nearest the read request pins below. Each west
# edge is on the site and M5 track grids, as in the channel.
set srams [concat [instances_of fakeram_256x64] [instances_of fakeram7_128x64]]
set sram_x_right [expr {$die_width - $core_margin}]
set y [expr {$die_height - $band}]
set sram_bottom $y
foreach name $srams {
  set master [[$block findInst $name] getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set x [expr {0.108 + floor(($sram_x_right - $width - 0.108) / 0.432) * 0.432}]
  set y [expr {floor(($y - $height) / 0.048) * 0.048}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  set sram_bottom $y
  set y [expr {$y - 2 * $sram_keepout}]
}

# The rows stop short of the SRAMs by the pin keep-out east and west before the channels are placed, so
# that the channels get the narrower keep-out of the taps below.
cut_rows -halo_width_x $sram_pin_keepout -halo_width_y $sram_keepout

# CHANNELS
# One column between the strips, channel 0 to the north, all in the same orientation. The placer moves
# each from the site and row grid onto the routing tracks, so that its pins lie on the top's tracks; placed
# exactly on the site grid, 10,786 of their pins had no access point for the router (DRT-0073).
set channels [instances_of crd_channel]
if {[llength $channels] != 4} {
  error "expected four channels, found [llength $channels]"
}
set channel_x [expr {$core_margin + round(($west_strip - $core_margin) / 0.054) * 0.054}]
set channel_y {}
for {set index 0} {$index < 4} {incr index} {
  set y [expr {$die_height - $band - ($index + 1) * $channel_height - $index * $gap}]
  set y [expr {$core_margin + round(($y - $core_margin) / 0.27) * 0.27}]
  place_macro -macro_name [lindex $channels $index] -location [list $channel_x $y] -orientation R0
  set channel [$block findInst [lindex $channels $index]]
  $channel setPlacementStatus FIRM
  lassign [$channel getLocation] x_placed y_placed
  lappend channel_y [expr {$y_placed / double($dbu)}]
}
set channel_x [expr {$x_placed / double($dbu)}]

# PINS
# Completions on the west edge, each station's pins beside its own channel.
for {set index 0} {$index < 4} {incr index} {
  set names [ports_in_order [list cpl${index}_valid cpl${index}_ready cpl${index}_header* cpl${index}_data*]]
  set top [expr {[lindex $channel_y $index] + $channel_height}]
  set slots [edge_slots [llength $names] $top [lindex $channel_y $index] $pin_layers_horizontal]
  place_on_slots $names $slots west $die_width $die_height
}

# Read requests, then posted writes, on the east edge below the SRAMs, each port's pins together and the
# ports in station order north to south.
set names {}
for {set index 0} {$index < 4} {incr index} {
  lappend names {*}[ports_in_order [list rq${index}_valid rq${index}_ready rq${index}_header* rq${index}_data*]]
}
for {set index 0} {$index < 4} {incr index} {
  lappend names {*}[ports_in_order [list wr${index}_valid wr${index}_ready wr${index}_header* wr${index}_data*]]
}
set slots [edge_slots [llength $names] [expr {$sram_bottom - $sram_pin_keepout}] [expr {$band + $pin_corner_keepout}] $pin_layers_horizontal]
place_on_slots $names $slots east $die_width $die_height

# Ring, clocks, resets and test on the north edge, clk_core in the middle.
set west_half [ports_in_order {ring_in_valid ring_in_data* ring_rst_n clk_ring core_rst_n scan_en}]
set east_half [ports_in_order {scan_in* scan_out* ring_out_valid ring_out_data*}]
set names [concat $west_half clk_core $east_half]
set span [expr {0.004 * $die_width * [llength $names]}]
set from [expr {$die_width / 2 - ([llength $west_half] + 0.5) * $span / [llength $names]}]
set slots [edge_slots [llength $names] $from [expr {$from + $span}] $pin_layers_vertical]
place_on_slots $names $slots north $die_width $die_height

foreach port [get_ports *] {
  set bterm [$block findBTerm [get_full_name $port]]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [get_full_name $port] has no place on any edge"
  }
}

# GAPS
# The gaps between channels carry the straight lane hops on M3 and M5. Logic placed there pulls its wires
# sideways over the channels, where the top has no horizontal track below M8, so the placer keeps out of the
# gaps. Soft blockages still let repair put repeaters there, for the few nets that cross the die.
set channel_width_um [expr {[[[$block findInst [lindex $channels 0]] getMaster] getWidth] / double($dbu)}]
set channel_east [expr {$channel_x + $channel_width_um}]
for {set index 1} {$index < 4} {incr index} {
  set y_low [expr {[lindex $channel_y $index] + $channel_height}]
  set y_high [lindex $channel_y [expr {$index - 1}]]
  set blockage [odb::dbBlockage_create $block [expr {round($channel_x * $dbu)}] [expr {round($y_low * $dbu)}] \
    [expr {round($channel_east * $dbu)}] [expr {round($y_high * $dbu)}]]
  $blockage setSoft
}

# BANDS
# The bands north of channel 0 and south of channel 3 hold the tie cells of the lanes that end there, about
# 1,050 in each, under the channels' edge pins. In r18 the placer also put some 450 cells of the merge chain,
# the east stations and the in-flight table into the south band beside them, and all 531 faults that the
# router left lay in that band. The bands over the channel column get soft blockages like the gaps, so the
# placer keeps logic out and the ties, which repair places, still go in.
set core [$block getCoreArea]
set north_low [expr {round(([lindex $channel_y 0] + $channel_height) * $dbu)}]
set south_high [expr {round([lindex $channel_y 3] * $dbu)}]
foreach {y_low y_high} [list [$core yMin] $south_high $north_low [$core yMax]] {
  set blockage [odb::dbBlockage_create $block [expr {round($channel_x * $dbu)}] $y_low \
    [expr {round($channel_east * $dbu)}] $y_high]
  $blockage setSoft
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $channel_keepout -halo_width_y $channel_keepout

# DATABASE
write_db $results/floorplan.odb
