source flow/setup.tcl
source flow/pins.tcl

# NETLIST AND CONSTRAINTS
read_verilog $results/synth.v
link_design $level
read_sdc $sdc_file

# DIE AND ROWS
set width $channel_width
set height $channel_height
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# ACCUMULATOR BANKS
# One row across the middle of the channel, all facing west, so the lanes pass over them on M5 and the
# read data of each bank has its own corrector beside it. The last bank holds the check bytes that every
# word's corrector reads, so it goes in the middle of the row.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    lappend banks [$inst getName]
  }
}
if {[llength $banks] != 9} {
  error "expected nine accumulator banks, found [llength $banks]"
}
set banks [lsort -dictionary $banks]
set check_bank [lindex $banks end]
set banks [linsert [lrange $banks 0 end-1] [expr {([llength $banks] - 1) / 2}] $check_bank]

set master [[$block findInst $check_bank] getMaster]
set bank_width [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]
set row_width [expr {[llength $banks] * $bank_width + ([llength $banks] - 1) * $sram_gap}]
set x [expr {$core_margin + round(($width - $row_width) / 2 / 0.054) * 0.054}]
set y [expr {round(($height - $bank_height) / 2 / 0.048) * 0.048}]
foreach name $banks {
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  set x [expr {$x + $bank_width + $sram_gap}]
}

# PINS
# North and south share their slots, so each lane bit and each ring bit leaves the channel at the same x
# as it enters the next one, and the top's hop across the gap is straight.
set north_groups {
  {dn_in0_valid dn_in0_ready dn_in0_beat*}
  {dn_in1_valid dn_in1_ready dn_in1_beat*}
  {ring_in_valid ring_in_data*}
  {up_out0_valid up_out0_ready up_out0_beat*}
  {up_out1_valid up_out1_ready up_out1_beat*}
}
set south_groups {
  {dn_out0_valid dn_out0_ready dn_out0_beat*}
  {dn_out1_valid dn_out1_ready dn_out1_beat*}
  {ring_out_valid ring_out_data*}
  {up_in0_valid up_in0_ready up_in0_beat*}
  {up_in1_valid up_in1_ready up_in1_beat*}
}
set north_only [ports_in_order {channel_id* core_rst_n ring_rst_n scan_en scan_in* scan_out*}]
set clocks [ports_in_order {clk_core clk_ring}]

set north {}
set south {}
foreach north_group $north_groups south_group $south_groups {
  set north_names [ports_in_order $north_group]
  set south_names [ports_in_order $south_group]
  if {[llength $north_names] != [llength $south_names]} {
    error "pin groups $north_group and $south_group differ in width"
  }
  lappend north {*}$north_names
  lappend south {*}$south_names
}

# The clocks and the other north-only pins sit in the middle of the north edge, between the ring and the
# up lanes, with no partner on the south edge.
set ring_end [expr {[llength [ports_in_order [lindex $north_groups 0]]] + [llength [ports_in_order [lindex $north_groups 1]]] + [llength [ports_in_order [lindex $north_groups 2]]]}]
set north_all [concat [lrange $north 0 $ring_end-1] $north_only $clocks [lrange $north $ring_end end]]
set slots [edge_slots [llength $north_all] $pin_corner_keepout [expr {$width - $pin_corner_keepout}] $pin_layers_vertical]
place_on_slots $north_all $slots north $width $height

set paired_slots [concat [lrange $slots 0 $ring_end-1] [lrange $slots [expr {$ring_end + [llength $north_only] + [llength $clocks]}] end]]
place_on_slots $south $paired_slots south $width $height

set west [ports_in_order {st_valid st_ready st_beat*}]
set slots [edge_slots [llength $west] [expr {$height - $pin_corner_keepout}] $pin_corner_keepout $pin_layers_horizontal]
place_on_slots $west $slots west $width $height

set east [ports_in_order {eg_valid eg_ready eg_beat* alloc_valid alloc_slot* alloc_desc* alloc_chunk* free_valid free_slot*}]
set slots [edge_slots [llength $east] [expr {$height - $pin_corner_keepout}] $pin_corner_keepout $pin_layers_horizontal]
place_on_slots $east $slots east $width $height

# Every port must have been placed by the groups above.
foreach port [get_ports *] {
  set bterm [$block findBTerm [get_full_name $port]]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [get_full_name $port] has no place on any edge"
  }
}

# TAPS
# The rows stop short of the banks: by the pin keep-out to the east and west, which also clears the gaps
# between banks, and by the narrow keep-out to the north and south.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_pin_keepout -halo_width_y $sram_keepout

# DATABASE
write_db $results/floorplan.odb
