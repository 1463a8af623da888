source flow/setup.tcl
source flow/pins.tcl

# NETLIST AND CONSTRAINTS
read_verilog $results/synth.v
link_design $level
read_sdc $sdc_file

# TOOL SETTINGS
source tools/pnr_settings.tcl

# DIE AND ROWS
set width $channel_width
set height $channel_height
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# ACCUMULATOR BANKS
# The beat's data path is cut into nine bit slices across the channel, one bank in each, so that a data bit
# runs north to south from its lane pins through the crossbar and the adder to its own bank. Data banks 0 to
# 3 fill the western slices and 4 to 7 the eastern ones. The check bank, which every word's corrector
# reads, takes the middle slice, together with the headers and the control pins. Banks face west, with
# their west edge on both the site grid and the M5 track grid (0.108 um plus a multiple of 0.432 um). A bank
# half an M5 pitch off that grid left 500 end-of-line faults at its 24 nm wide M4 pins.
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
set banks [linsert [lrange $banks 0 end-1] 4 $check_bank]

set master [[$block findInst $check_bank] getMaster]
set bank_width [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]
set slice_width [expr {($width - 2 * $pin_corner_keepout) / 9.0}]
set y [expr {round(($height - $bank_height) / 2 / 0.048) * 0.048}]
set slice 0
foreach name $banks {
  set centre [expr {$pin_corner_keepout + ($slice + 0.5) * $slice_width + $sram_pin_keepout / 2}]
  set x [expr {0.108 + round(($centre - $bank_width / 2 - 0.108) / 0.432) * 0.432}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  incr slice
}

# NORTH AND SOUTH PINS
# Bit k of every lane sits beside bit k of the others, in the slice of the bank that holds it, so the
# crossbar's selects and the adder's operands meet without crossing the channel. North and south share
# their slots, so each lane bit and each ring bit leaves the channel at the same x as it enters the next
# one, and the top's hop across the gap is straight.
set lanes_north {dn_in0 dn_in1 up_out0 up_out1}
set south_partner {dn_in0 dn_out0 dn_in1 dn_out1 up_out0 up_in0 up_out1 up_in1 ring_in ring_out}
set data_width 512
set word_width 64

set middle_north {}
foreach lane $lanes_north {
  lappend middle_north ${lane}_valid ${lane}_ready
  foreach name [ports_in_order ${lane}_beat*] {
    if {[regexp {\[([0-9]+)\]$} $name -> bit] && $bit >= $data_width} {
      lappend middle_north $name
    }
  }
}
lappend middle_north {*}[ports_in_order {ring_in_valid ring_in_data*}]
lappend middle_north {*}[ports_in_order {channel_id* core_rst_n ring_rst_n scan_en scan_in* scan_out* clk_core clk_ring}]

set south {}
set south_slots {}
for {set slice 0} {$slice < 9} {incr slice} {
  if {$slice == 4} {
    set names $middle_north
  } else {
    set word [expr {$slice < 4 ? $slice : $slice - 1}]
    set names {}
    for {set bit [expr {$word * $word_width}]} {$bit < ($word + 1) * $word_width} {incr bit} {
      foreach lane $lanes_north {
        lappend names "${lane}_beat\[$bit\]"
      }
    }
  }
  set from [expr {$pin_corner_keepout + $slice * $slice_width}]
  set slots [edge_slots [llength $names] $from [expr {$from + $slice_width}] $pin_layers_vertical]
  place_on_slots $names $slots north $width $height
  foreach name $names slot $slots {
    if {[regexp {^([a-z]+_[a-z]+[0-9]?)_(.*)$} $name -> prefix rest] && [dict exists $south_partner $prefix]} {
      lappend south "[dict get $south_partner $prefix]_$rest"
      lappend south_slots $slot
    }
  }
}
place_on_slots $south $south_slots south $width $height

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
